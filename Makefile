# Urtica-REN implementation

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/urtica_ren/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/urtica_ren/base
LOGS := $(BUILD)/logs

# The platform overwrites DONT_USE_CELLS in its own file, so it is given on the command line. DFFHQx4 has no scan
# twin, and the scan flops and clock gates are placed by the flow, not by mapping.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD := openroad -no_init -exit
export FLOW_HOME
export TMPDIR := /tmp

.PHONY: all synth floorplan global-place place ci-flow pin-order cts route final gds views signoff FORCE
all: place

# Rebuild a stage only when the content of its inputs changes. Each stamp holds the inputs' hashes and is rewritten
# only when they differ, so make's date check on the stamp follows content.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

RTL := $(sort $(wildcard rtl/*.sv))
STAGE_COMMON := flow/setup.tcl constraints/func.sdc

# Synthesis
$(BUILD)/synth.hash: FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth_keep.tcl,$(DONT_USE))

$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	@echo "flow: synthesis"
	@mkdir -p $(BUILD)/reports $(LOGS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  DONT_USE_CELLS='$(DONT_USE)' do-yosys-canonicalize do-yosys > $(LOGS)/synth.log 2>&1 \
	  || (tail -40 $(LOGS)/synth.log; exit 1)
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(BUILD)/1_synth.v

# Floorplan, power grid and scan flop swap
$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/pin_order.txt $(STAGE_COMMON))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null || (tail -20 $(LOGS)/floorplan.log; exit 1)

$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(STAGE_COMMON))

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null || (tail -20 $(LOGS)/pdn.log; exit 1)

$(BUILD)/scan.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl $(STAGE_COMMON))

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl > /dev/null || (tail -20 $(LOGS)/scan.log; exit 1)

floorplan: $(BUILD)/scan.odb

# Placement
$(BUILD)/global_place.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(STAGE_COMMON))

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl > /dev/null || (tail -20 $(LOGS)/global_place.log; exit 1)

global-place: $(BUILD)/global_place.odb

$(BUILD)/place.hash: $(BUILD)/global_place.odb FORCE
	$(call stamp,$< flow/place.tcl flow/report.tcl $(STAGE_COMMON))

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl > /dev/null || (tail -20 $(LOGS)/place.log; exit 1)

place: $(BUILD)/place.odb

# Flow check for CI, from an empty build folder through global placement
ci-flow: $(BUILD)/global_place.odb
	@mkdir -p $(BUILD)/ci
	python3 flow/pin_order.py $(BUILD)/ci/pin_order.txt
	cmp flow/pin_order.txt $(BUILD)/ci/pin_order.txt || (echo "flow/pin_order.txt is stale: run make pin-order"; exit 1)
	$(OPENROAD) -log $(LOGS)/check.log flow/check.tcl > /dev/null || (tail -30 $(LOGS)/check.log; exit 1)
	@echo "flow: ci-flow passed"

pin-order:
	python3 flow/pin_order.py

# Later stages
cts route final gds views signoff:
	@echo "make $@: this stage of the flow is not written yet" >&2
	@exit 1
