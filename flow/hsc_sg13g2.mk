KIT = sg13g2
# The router's result depends on its thread count, so each level pins one.
THREADS ?= 4
SDC = constraints/hsc_sg13g2.sdc
IMAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
             $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
IMAGE_LAYERS = TopMetal1 Metal5
ROUTE_IMAGE_LAYERS = Metal4 Metal3
STREAM_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
STREAM_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STREAM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
