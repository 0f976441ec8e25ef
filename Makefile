# idetx build

SHELL := bash
DESIGN := idetx
FLOW_DIR := build/flow
THREADS ?= 8
KARATSUBA_DEPTH ?= 4
export THREADS KARATSUBA_DEPTH

RTL := $(sort $(wildcard rtl/*.sv))

# Tools outside the stages write temporary files in an emptied folder of the
# target's own (the stages and hand-off sessions get theirs from flow/stage.sh
# and flow/handoff.sh).
TMP_ROOT := $(CURDIR)/build/tmp
tool_tmp = rm -rf $(TMP_ROOT)/$@ && mkdir -p $(TMP_ROOT)/$@ && export TMPDIR=$(TMP_ROOT)/$@ &&
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# stage inputs, hashed by flow/stage.sh
SYNTH_INPUTS := $(RTL) flow/settings.tcl flow/synth.tcl
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/$(DESIGN).v flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
  flow/scan.tcl flow/pins.tcl flow/pin_positions.txt flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS := $(FLOW_DIR)/floorplan/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/place.tcl flow/checks.tcl flow/figures.tcl \
  flow/spares.tcl constraints/func.sdc
SCAN_INPUTS := $(FLOW_DIR)/place/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/scan_stitch.tcl \
  constraints/func.sdc
CLOCK_INPUTS := $(FLOW_DIR)/scan/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/figures.tcl flow/clock.tcl \
  flow/clock_balance.tcl flow/clock_mirror.tcl \
  constraints/func.sdc
GROUTE_INPUTS := $(FLOW_DIR)/clock/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/figures.tcl \
  flow/global_route.tcl flow/spares.tcl constraints/func.sdc
ROUTE_INPUTS := $(FLOW_DIR)/groute/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/routed.tcl flow/figures.tcl flow/route.tcl \
  constraints/func.sdc
RECOVER_INPUTS := $(FLOW_DIR)/route/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/routed.tcl flow/figures.tcl \
  flow/vt_recover.tcl flow/eco_vt.tcl constraints/func.sdc
ECO_INPUTS := $(FLOW_DIR)/recover/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/repair.tcl flow/routed.tcl flow/figures.tcl flow/eco.tcl flow/eco_vt.tcl flow/eco_hold.tcl \
  constraints/func.sdc
FINAL_INPUTS := $(FLOW_DIR)/eco/$(DESIGN).odb flow/settings.tcl flow/setup.tcl flow/figures.tcl flow/final.tcl flow/stream_gds.py

.PHONY: ir-estimate own-checks gate-sim synth floorplan place scan clock groute route recover eco final handoff-views handoff \
  check-views check-views-faults check-spares-faults views images check-floorplan early test bench ci signoff \


synth:
	@flow/stage.sh synth $(FLOW_DIR)/synth/$(DESIGN).v "$(SYNTH_INPUTS)" yosys -c flow/synth.tcl

floorplan: synth
	@flow/stage.sh floorplan $(FLOW_DIR)/floorplan/$(DESIGN).odb "$(FLOORPLAN_INPUTS)" $(OPENROAD) flow/floorplan.tcl

place: floorplan
	@flow/stage.sh place $(FLOW_DIR)/place/$(DESIGN).odb "$(PLACE_INPUTS)" $(OPENROAD) flow/place.tcl

scan: place
	@flow/stage.sh scan $(FLOW_DIR)/scan/$(DESIGN).odb "$(SCAN_INPUTS)" $(OPENROAD) flow/scan_stitch.tcl

# Mirroring runs in a session of its own at one thread, where it repeats (flow/clock.tcl).
clock: scan
	@flow/stage.sh clock $(FLOW_DIR)/clock/$(DESIGN).odb "$(CLOCK_INPUTS)" \
	  bash -c '$(OPENROAD) flow/clock.tcl && $(OPENROAD) flow/clock_mirror.tcl'

groute: clock
	@flow/stage.sh groute $(FLOW_DIR)/groute/$(DESIGN).odb "$(GROUTE_INPUTS)" $(OPENROAD) flow/global_route.tcl

# Detailed routing is the longest stage; it gets its own pinned thread count.
ROUTE_THREADS ?= 14
route: groute
	@THREADS=$(ROUTE_THREADS) flow/stage.sh route $(FLOW_DIR)/route/$(DESIGN).odb "$(ROUTE_INPUTS)" \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl

# LVT cells to RVT while the ECO's margins hold
RECOVER_THREADS ?= 8
recover: route
	@THREADS=$(RECOVER_THREADS) flow/stage.sh recover $(FLOW_DIR)/recover/$(DESIGN).odb "$(RECOVER_INPUTS)" \
	  openroad -exit -no_init -threads $(RECOVER_THREADS) flow/vt_recover.tcl

# timing ECO on the recovered database (passes it through when timing is met)
ECO_THREADS ?= 14
eco: recover
	@THREADS=$(ECO_THREADS) flow/stage.sh eco $(FLOW_DIR)/eco/$(DESIGN).odb "$(ECO_INPUTS)" \
	  openroad -exit -no_init -threads $(ECO_THREADS) flow/eco.tcl

# database, netlist and GDS
final: eco
	@flow/stage.sh final $(FLOW_DIR)/final/$(DESIGN).gds "$(FINAL_INPUTS)" $(OPENROAD) flow/final.tcl

# hand-off views for chip integration: GDS, abstract, timing models, netlists,
# parasitics and constraints, under build/flow/handoff
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_JOBS ?= 3
export HANDOFF_JOBS
HANDOFF_INPUTS := $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/final/$(DESIGN).gds flow/settings.tcl flow/setup.tcl \
  flow/repair.tcl flow/handoff.sh flow/handoff.tcl flow/timing_model.tcl \
  constraints/integration_func.sdc constraints/integration_shift.sdc
handoff-views: final
	@flow/stage.sh handoff $(HANDOFF_DIR)/$(DESIGN).lef "$(HANDOFF_INPUTS)" flow/handoff.sh

# the views and their checks
handoff: handoff-views
	@$(MAKE) --no-print-directory check-views

# pin edges of the abstract and port arcs of the timing models
check-views:
	$(tool_tmp) python3 scripts/check_views.py pins --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --interface doc/interface.rst
	$(tool_tmp) python3 scripts/check_views.py arcs --netlist $(HANDOFF_DIR)/$(DESIGN).v --models $(HANDOFF_DIR) \
	  --constraints $(HANDOFF_DIR)/check

# the view checks on planted faults
check-views-faults:
	$(tool_tmp) python3 scripts/check_views_faults.py

# the spare cell check on planted faults
check-spares-faults: final
	$(tool_tmp) bash scripts/check_spares_faults.sh

# copy the abstract and the timing models that integration reads into views/
# The committed copies are compared with the built ones by sign-off.
views: handoff
	mkdir -p views
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_*_*.lib views/

# layout pictures of the placed and the routed database for runs/
IMAGE_DIR := build/images
images: final
	@mkdir -p $(IMAGE_DIR)
	$(tool_tmp) LAYOUT_DB=$(FLOW_DIR)/place/$(DESIGN).odb LAYOUT_DEF=$(IMAGE_DIR)/place.def $(OPENROAD) runs/layout_def.tcl
	$(tool_tmp) klayout -zz -r runs/layout_image.py -rd def=$(IMAGE_DIR)/place.def -rd png=runs/layout_place.png -rd mode=place
	$(tool_tmp) klayout -zz -r runs/layout_image.py -rd def=$(FLOW_DIR)/final/$(DESIGN).def -rd png=runs/layout_route.png -rd mode=route

# static IR drop estimate of the grid on the placed database
ir-estimate: place
	$(tool_tmp) $(OPENROAD) flow/ir_estimate.tcl > $(FLOW_DIR)/ir_estimate.log 2>&1 || { tail -n 20 $(FLOW_DIR)/ir_estimate.log; exit 1; }
	@grep -E 'Net|Total power|Worstcase IR drop|Percentage drop' $(FLOW_DIR)/ir_estimate.log

# floorplan targets on the placed database
check-floorplan: place
	$(tool_tmp) $(OPENROAD) scripts/check_floorplan.tcl

# constraints and taps before routing
EARLY_CONFIG ?= signoff/$(DESIGN).toml
early: place
	$(tool_tmp) signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/place/$(DESIGN).odb

# model self-test, unit benches and proofs
test:
	$(tool_tmp) python3 tests/model/test_model.py
	$(tool_tmp) python3 model/gen_vectors.py --check
	$(tool_tmp) tests/unit/run.sh
	$(tool_tmp) tests/formal/run.sh
	$(tool_tmp) bash scripts/four_state.sh

# testbench, coverage and mutants through sign-off
SIGNOFF_CORES ?= 6
# more options of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=
bench:
	$(tool_tmp) signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# the test command of the project
ci: test bench place check-floorplan early

# the project's own checks that sign-off does not cover, each a make target
SIGNOFF_CHECKS := check-floorplan own-checks check-views gate-sim power-report

# every stage to GDS and the hand-off views, sign-off, then the project's checks
# The checks run even when sign-off fails, and either failure fails the target.
signoff: handoff-views
	@status=0; \
	$(tool_tmp) signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -j3 --keep-going $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# SLVT share, hold buffers, overflow, utilization, clock, four-state and scan shift on the final layout
own-checks: final
	$(tool_tmp) bash scripts/own_checks.sh

# testbench on the final netlist with the kit's cell models, after the case that shows why it needs
# its own port wrapper; both run, and either failure fails the target
GATE_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN).v
gate-sim: final
	@status=0; \
	$(tool_tmp) bash scripts/gate_cone.sh || status=1; \
	bash scripts/gate_sim.sh $(GATE_NETLIST) || status=1; \
	exit $$status

# power at rest and leakage by kind on the final database
POWER_DB ?= $(FLOW_DIR)/final/$(DESIGN).odb
POWER_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN).v
POWER_SPEF ?= $(FLOW_DIR)/eco/$(DESIGN).spef
POWER_SIGNOFF ?= build/signoff/$(DESIGN)/report.json
POWER_OUT ?= build/power
export POWER_DB POWER_NETLIST POWER_SPEF POWER_SIGNOFF POWER_OUT
.PHONY: power-report power-report-faults
# The final stage is made first only when the report is taken on this build's database.
power-report: $(if $(filter $(FLOW_DIR)/final/%,$(POWER_DB)),final)
	$(tool_tmp) scripts/power_report.sh

# the power report's checks on planted faults, after power-report
power-report-faults:
	$(tool_tmp) tests/power/faults.sh $(POWER_OUT)

# metal-only changes on the spare cells of a built base (not part of the build)
include flow/metal_eco.mk
