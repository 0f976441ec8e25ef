# Metal-only change of a released base on its spare cells
# The base is built at the release's own commit into ECO_BASE_BUILD. The stage
# holds it to the release's stage hashes and changes a copy of its final
# database, under build/flow/metal_eco. ECO_CHANGE names the change script
# (spare_gate and move_pin, as flow/spare_eco.tcl reads them).

ECO_CHANGE ?=
ECO_BASE_HASHES ?= eco/base_hashes.txt
ECO_BASE_BUILD ?= build
# Each rule check of the change holds about 20 GB at 4 threads.
METAL_ECO_THREADS ?= 4
METAL_ECO_INPUTS := $(ECO_BASE_BUILD)/flow/final/$(DESIGN).odb $(ECO_BASE_HASHES) $(ECO_CHANGE) \
  flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/routed.tcl flow/figures.tcl flow/spare_eco.tcl \
  flow/spare_drc.tcl flow/metal_eco.tcl flow/metal_eco_timing.tcl flow/metal_eco.sh flow/stream_gds.py \
  scripts/stage_hashes.sh constraints/func.sdc constraints/shift.sdc

.PHONY: metal-eco metal-eco-fault

metal-eco:
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco: name the change script, ECO_CHANGE=eco/NAME.tcl"; exit 1; }
	@THREADS=$(METAL_ECO_THREADS) ECO_CHANGE=$(ECO_CHANGE) ECO_BASE_HASHES=$(ECO_BASE_HASHES) ECO_BASE_BUILD=$(ECO_BASE_BUILD) \
	  flow/stage.sh metal_eco $(FLOW_DIR)/metal_eco/$(DESIGN).gds "$(METAL_ECO_INPUTS)" flow/metal_eco.sh

# the change's rule check on a wire planted too close, which it must find
metal-eco-fault:
	THREADS=$(METAL_ECO_THREADS) ECO_BASE_BUILD=$(ECO_BASE_BUILD) \
	  openroad -exit -no_init -threads $(METAL_ECO_THREADS) flow/metal_eco_fault.tcl
