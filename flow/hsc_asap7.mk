KIT = asap7
# The router's result depends on its thread count, so each level pins one.
THREADS ?= 8
SDC = constraints/hsc_asap7.sdc
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
IMAGE_LAYERS = M9 M8
ROUTE_IMAGE_LAYERS = M5 M4
STREAM_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
STREAM_MAP =
STREAM_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
