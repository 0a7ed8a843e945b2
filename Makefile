LEVEL ?= hsc_asap7
LEVELS = hsc_asap7 hsc_sg13g2
PYTHON ?= python3

# Each level sets its thread count first, since the router's result depends on it.
include flow/$(LEVEL).mk
THREADS ?= 4

BUILD = build/$(LEVEL)
DESIGN = designs/$(LEVEL).json
RTL = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(sorted(f for p in json.load(open(sys.argv[1]))["files"] for f in glob.glob(p))))' $(DESIGN))
# The bench settings in the design file do not reach synthesis, so they are left out of its stamp.
DESIGN_SETTINGS = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("bench", None); print(json.dumps(d, sort_keys=True))' $(DESIGN)
TOOL_ENV = LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(SDC)

OPENROAD_COMMON = flow/open.tcl flow/$(LEVEL).tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
SYNTH_INPUTS = $(RTL) flow/synth.tcl flow/$(LEVEL).tcl flow/abc_delay.script flow/clock_gate_$(KIT).v
FLOORPLAN_INPUTS = $(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/tracks_sg13g2.tcl $(OPENROAD_COMMON)
SCAN_INPUTS = $(BUILD)/floorplan.odb flow/scan.tcl $(OPENROAD_COMMON)
PDN_INPUTS = $(BUILD)/scan.odb flow/pdn.tcl $(OPENROAD_COMMON)
PLACE_INPUTS = $(BUILD)/pdn.odb flow/place.tcl flow/ties.tcl flow/bands.tcl flow/stitch.tcl flow/pins.tcl $(OPENROAD_COMMON)
BACK_COMMON = $(OPENROAD_COMMON) flow/$(LEVEL)_back.tcl
CTS_INPUTS = $(BUILD)/place.odb flow/cts.tcl flow/clock_fanout.tcl $(BACK_COMMON)
GRT_INPUTS = $(BUILD)/cts.odb flow/grt.tcl $(BACK_COMMON)
ROUTE_INPUTS = $(BUILD)/grt.odb flow/route.tcl flow/reroute.tcl flow/latency.tcl $(BACK_COMMON)
RCX_INPUTS = $(BUILD)/route.odb flow/rcx.tcl $(BACK_COMMON)
ECO_INPUTS = $(BUILD)/route_slow.spef flow/eco.tcl flow/eco_steps.tcl flow/eco_close.tcl flow/clock_fanout.tcl flow/reroute.tcl flow/latency.tcl $(BACK_COMMON)
MARKERS_INPUTS = $(BUILD)/eco.odb flow/markers.tcl flow/eco_steps.tcl flow/reroute.tcl flow/latency.tcl $(BACK_COMMON)
LEAKAGE_INPUTS = $(BUILD)/markers.odb flow/leakage.tcl flow/eco_steps.tcl flow/latency.tcl $(BACK_COMMON)

markers: $(BUILD)/markers.odb

.PHONY: synth floorplan scan pdn place cts grt route eco markers leakage gds ir views place-all gds-all views-all signoff signoff-level early check-floorplan ci-flow ci clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.stamp

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/place.png
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
leakage: $(BUILD)/final.odb
gds: $(BUILD)/final.gds $(BUILD)/final.png

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its stage's inputs change, so a stage reruns on content, not dates.
define stamp
	@mkdir -p $(BUILD)/logs
	@{ md5sum $(2); $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	$(TOOL_ENV) $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/logs/$(1).seconds
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),yosys -V; $(DESIGN_SETTINGS))
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),openroad -version)
$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$(SCAN_INPUTS),openroad -version)
$(BUILD)/pdn.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$@,$(PDN_INPUTS),openroad -version)
$(BUILD)/place.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$@,$(PLACE_INPUTS),openroad -version)
$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$@,$(CTS_INPUTS),openroad -version)
$(BUILD)/grt.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$@,$(GRT_INPUTS),openroad -version)
$(BUILD)/route.stamp: $(BUILD)/grt.odb FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),openroad -version)
$(BUILD)/rcx.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$@,$(RCX_INPUTS),openroad -version)
$(BUILD)/eco.stamp: $(BUILD)/route_slow.spef FORCE
	$(call stamp,$@,$(ECO_INPUTS),openroad -version)
$(BUILD)/markers.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$@,$(MARKERS_INPUTS),openroad -version)
$(BUILD)/leakage.stamp: $(BUILD)/markers.odb FORCE
	$(call stamp,$@,$(LEAKAGE_INPUTS),openroad -version)

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run,synth,RTL_FILES="$(RTL)" yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,floorplan,openroad -no_init -exit flow/floorplan.tcl)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run,scan,openroad -no_init -exit flow/scan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run,pdn,openroad -no_init -exit flow/pdn.tcl)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run,place,openroad -no_init -exit flow/place.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run,cts,openroad -no_init -exit flow/cts.tcl)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp
	$(call run,grt,openroad -no_init -exit flow/grt.tcl)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run,route,openroad -no_init -exit flow/route.tcl)

$(BUILD)/route_slow.spef: $(BUILD)/rcx.stamp
	$(call run,rcx,openroad -no_init -exit flow/rcx.tcl)

# Up to two closing rounds follow, each only where the round before left setup or hold negative. A round that
# stops with a crash, which its own error handling cannot catch (signal 11 in the resizer on IHP), leaves the
# outputs of the round before, kept aside while it runs.
ECO_OUTPUTS = eco.odb eco.def eco_slow.spef eco_fast.spef
define round
	@echo "$(LEVEL): eco_round_$(1)"
	@for f in $(ECO_OUTPUTS); do cp $(BUILD)/$$f $(BUILD)/$$f.before_round; done
	@start=$$(date +%s); \
	if ROUND=$(1) $(TOOL_ENV) openroad -no_init -exit flow/eco_close.tcl > $(BUILD)/logs/eco_round_$(1).log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/logs/eco_round_$(1).seconds; \
	else \
	  status=$$?; \
	  for f in $(ECO_OUTPUTS); do mv $(BUILD)/$$f.before_round $(BUILD)/$$f; done; \
	  echo "eco round $(1): STOPPED with exit status $$status; the outputs of the round before are kept" | \
	    tee -a $(BUILD)/logs/eco_round_$(1).log >> $(BUILD)/reports/eco_round_$(1).txt; \
	fi; rm -f $(BUILD)/*.before_round
endef

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run,eco,openroad -no_init -exit flow/eco.tcl)
	$(call round,1)
	$(call round,2)
	@grep -h "^eco round" $(BUILD)/logs/eco_round_*.log

# Router markers that the ECO left are rerouted with their neighbours' nets; with none, the ECO's files pass on.
$(BUILD)/markers.odb: $(BUILD)/markers.stamp
	$(call run,markers,openroad -no_init -exit flow/markers.tcl)

# Cells move to a slower threshold voltage where every corner and mode leaves slack; the wires stay.
$(BUILD)/final.odb: $(BUILD)/leakage.stamp
	$(call run,leakage,openroad -no_init -exit flow/leakage.tcl)

# Each stage writes the DEF beside the database. A rule without a recipe is not dated again after its
# prerequisite is remade, so the rules that read the DEF also name the database.
$(BUILD)/eco.def: $(BUILD)/eco.odb
$(BUILD)/final.def: $(BUILD)/final.odb

$(BUILD)/gds.stamp: $(BUILD)/final.odb $(BUILD)/final.def FORCE
	$(call stamp,$@,$(BUILD)/final.odb $(BUILD)/final.def flow/gds.py flow/$(LEVEL).mk,klayout -v)
$(BUILD)/final_image.stamp: $(BUILD)/final.odb $(BUILD)/final.def FORCE
	$(call stamp,$@,$(BUILD)/final.def flow/image.py flow/$(LEVEL).mk,klayout -v)
$(BUILD)/place_image.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$@,$(BUILD)/place.def flow/image.py flow/$(LEVEL).mk,klayout -v)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call run,gds,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd tech=$(STREAM_TECH) -rd layer_map="$(STREAM_MAP)" -rd gds_files="$(STREAM_GDS)" \
	  -rd top=braintree_hsc -rd out=$(BUILD)/final.tmp.gds)
	@mv $(BUILD)/final.tmp.gds $@

$(BUILD)/final.png: $(BUILD)/final_image.stamp
	$(call run,final_image,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/final.def \
	  -rd lefs="$(IMAGE_LEFS)" -rd layers="$(ROUTE_IMAGE_LAYERS)" -rd png=$@ -rd width=900 -rd height=760)

$(BUILD)/place.png: $(BUILD)/place_image.stamp
	$(call run,image,klayout -zz -r flow/image.py -rd def_file=$(BUILD)/place.def \
	  -rd lefs="$(IMAGE_LEFS)" -rd layers="$(IMAGE_LAYERS)" -rd png=$@ -rd width=900 -rd height=760)

ir: $(BUILD)/place.odb
	$(call run,ir,openroad -no_init -exit flow/ir.tcl)

# HAND-OFF VIEWS
# One session for each corner, one for each mode's SDC, then one for the corner-free views, which checks them all.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEWS_INPUTS = $(BUILD)/final.odb flow/views.tcl $(BACK_COMMON)

views: $(VIEWS)/braintree_hsc.lef

$(BUILD)/views.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$@,$(VIEWS_INPUTS),openroad -version)

$(VIEWS)/braintree_hsc_%.lib: $(BUILD)/views.stamp
	$(call run,views_$*,CORNER=$* openroad -no_init -exit flow/views.tcl)

$(VIEWS)/braintree_hsc_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/braintree_hsc_$(corner).lib)
	$(call run,views_$*,MODE=$* openroad -no_init -exit flow/views.tcl)

$(VIEWS)/braintree_hsc.lef: $(foreach mode,$(VIEW_MODES),$(VIEWS)/braintree_hsc_$(mode).sdc) $(BUILD)/final.gds
	$(call run,views,CORNER=none openroad -no_init -exit flow/views.tcl)

views-%:
	$(MAKE) views LEVEL=$*

views-all:
	$(MAKE) -j2 $(addprefix views-,$(LEVELS))

# BOTH LEVELS
place-%:
	$(MAKE) place LEVEL=$*

place-all:
	$(MAKE) -j2 $(addprefix place-,$(LEVELS))

gds-%:
	$(MAKE) gds LEVEL=$*

gds-all:
	$(MAKE) -j2 $(addprefix gds-,$(LEVELS))

# SIGN-OFF
# Both levels are built side by side, then judged side by side, each with its own thread count.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff-level:
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --out build/signoff/$(LEVEL) $(SIGNOFF_ARGS)

signoff-%:
	$(MAKE) signoff-level LEVEL=$*

signoff: gds-all views-all
	status=0; $(MAKE) -k -j2 $(addprefix signoff-,$(LEVELS)) || status=1; \
	for level in $(LEVELS); do scripts/signoff_checks.sh $$level || status=1; done; exit $$status

early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.odb

check-floorplan: $(BUILD)/place.odb
	$(TOOL_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

# Each place run fails on an SDC object that is not found, an unconstrained endpoint or an unconnected supply pin.
ci-flow: place-all

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
