# STATUS.IDLE as a metal-only change of the released base
# The frozen RTL and scripts rebuild the base; the change is eco/idle.patch on
# a copy of the sources and flow/idle_eco.tcl on the base's final database.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/idle.patch

.PHONY: eco-src eco-synth idle-eco handoff-views-idle check-views-idle views-idle own-checks-idle gate-sim-idle signoff-idle signoff-release-1.4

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
IDLE_THREADS ?= 12
IDLE_INPUTS := $(FLOW_DIR)/final/$(DESIGN).odb eco/base_hashes.txt eco/idle_change.tcl flow/settings.tcl \
  flow/setup.tcl flow/repair.tcl flow/routed.tcl flow/figures.tcl flow/spare_eco.tcl \
  flow/idle_eco.tcl flow/idle_timing.tcl flow/idle_eco.sh flow/spare_drc.tcl flow/stream_gds.py scripts/stage_hashes.sh \
  constraints/func.sdc constraints/shift.sdc
idle-eco: final
	@THREADS=$(IDLE_THREADS) flow/stage.sh idle $(FLOW_DIR)/idle/$(DESIGN).gds "$(IDLE_INPUTS)" flow/idle_eco.sh

# hand-off views of the changed layout, under build/flow/handoff_idle
IDLE_HANDOFF_DIR := $(FLOW_DIR)/handoff_idle
IDLE_HANDOFF_INPUTS := $(FLOW_DIR)/idle/$(DESIGN).odb $(FLOW_DIR)/idle/$(DESIGN).gds flow/settings.tcl flow/setup.tcl \
  flow/repair.tcl flow/handoff.sh flow/handoff.tcl flow/timing_model.tcl \
  constraints/integration_func.sdc constraints/integration_shift.sdc
handoff-views-idle: idle-eco
	@HANDOFF_STAGE=idle HANDOFF_OUT=$(IDLE_HANDOFF_DIR) flow/stage.sh handoff_idle $(IDLE_HANDOFF_DIR)/$(DESIGN).lef \
	  "$(IDLE_HANDOFF_INPUTS)" flow/handoff.sh

# pin edges of the abstract and port arcs of the timing models
check-views-idle: handoff-views-idle
	python3 scripts/check_views.py pins --lef $(IDLE_HANDOFF_DIR)/$(DESIGN).lef --netlist $(IDLE_HANDOFF_DIR)/$(DESIGN).v \
	  --interface doc/interface.rst
	python3 scripts/check_views.py arcs --netlist $(IDLE_HANDOFF_DIR)/$(DESIGN).v --models $(IDLE_HANDOFF_DIR) \
	  --constraints $(IDLE_HANDOFF_DIR)/check

# copies under views/idle, which sign-off compares with the built ones
views-idle: check-views-idle
	mkdir -p views/idle
	cp $(IDLE_HANDOFF_DIR)/$(DESIGN).lef $(IDLE_HANDOFF_DIR)/$(DESIGN)_*_*.lib views/idle/

# own checks on the changed layout; the spare check judges the spares left free, and takes the
# spares that the stage used from its report (gate NAME (kind): SPARE, ...)
own-checks-idle: idle-eco eco-src
	mkdir -p build/own/idle
	sed -n 's/^gate \([^ ]*\) (\([a-z0-9]*\)): \(spare_[^,]*\),.*/\3 \1 \2/p' $(FLOW_DIR)/idle/change.rpt \
	  > build/own/idle/spares_used.txt
	@test -s build/own/idle/spares_used.txt || { echo "FAIL input: no spare named in $(FLOW_DIR)/idle/change.rpt"; exit 1; }
	OWN_DB=$(FLOW_DIR)/idle/$(DESIGN).odb OWN_NETLIST=$(FLOW_DIR)/idle/$(DESIGN).v OWN_DESIGN=eco/design.json \
	  OWN_OUT=build/own/idle SPARE_MODE=eco SPARE_USE_LIST=build/own/idle/spares_used.txt bash scripts/own_checks.sh

# the patched testbench on the changed netlist with the kit's cell models
gate-sim-idle: idle-eco eco-src
	GATE_SIM_DESIGN=eco/design.json GATE_SIM_OUT=build/own/gate_sim_idle bash scripts/gate_sim.sh $(FLOW_DIR)/idle/$(DESIGN).v

# sign-off of the change
signoff-idle: handoff-views-idle eco-synth
	signoff run signoff/$(DESIGN)-idle.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# release 1.4: the change's sign-off, then the project's checks on it
# The checks run even when sign-off fails, and either failure fails the target.
signoff-release-1.4: handoff-views-idle eco-synth
	@status=0; \
	signoff run signoff/$(DESIGN)-idle.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --keep-going check-views-idle own-checks-idle gate-sim-idle || status=1; \
	exit $$status
