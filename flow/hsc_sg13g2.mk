KIT = sg13g2
SDC = constraints/hsc_sg13g2.sdc
IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
IMAGE_LAYERS = TopMetal1 Metal5
