# STATUS.IDLE as a metal-only change of the released base
# The frozen RTL and scripts rebuild the base; the change is eco/idle.patch on
# a copy of the sources and flow/idle_eco.tcl on the base's final database.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/idle.patch

.PHONY: eco-src eco-synth idle-eco signoff-idle

# patched copy of the sources
$(ECO_SRC)/.patched: $(ECO_PATCH) $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py) $(shell find tests -type f) \
  flow/settings.tcl flow/synth.tcl
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb model tests $(ECO_SRC)/
	cp flow/settings.tcl flow/synth.tcl $(ECO_SRC)/flow/
	patch -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@
eco-src: $(ECO_SRC)/.patched

# synthesis of the patched copy, in the copy
$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_SRC)/.patched
	mkdir -p $(ECO_DIR)/synth
	cd $(ECO_SRC) && yosys -c flow/synth.tcl > ../synth.log 2>&1 || { tail -n 20 ../synth.log; exit 1; }
	cp $(ECO_SRC)/build/flow/synth/$(DESIGN).v $@
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

# spare connections on the base's final database, under build/flow/idle
IDLE_THREADS ?= 4
IDLE_INPUTS := $(FLOW_DIR)/final/$(DESIGN).odb eco/base_hashes.txt eco/idle_change.tcl flow/settings.tcl \
  flow/setup.tcl flow/repair.tcl flow/routed.tcl flow/figures.tcl flow/spare_eco.tcl flow/spare_route.tcl \
  flow/idle_eco.tcl flow/idle_timing.tcl flow/idle_eco.sh flow/stream_gds.py scripts/stage_hashes.sh \
  constraints/func.sdc constraints/shift.sdc
idle-eco: final
	@THREADS=$(IDLE_THREADS) flow/stage.sh idle $(FLOW_DIR)/idle/$(DESIGN).gds "$(IDLE_INPUTS)" flow/idle_eco.sh

# sign-off of the change
signoff-idle: idle-eco eco-synth
	signoff run signoff/$(DESIGN)-idle.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
