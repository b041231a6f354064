# Barbacena-RC build

# Checkpoints go here whatever HYPOTHESES is; the flow reads it back from the netlist
DESIGN_DIR ?= build/barbacena
HYPOTHESES ?= 6
THREADS ?= 8

# Revision A is release 1.0; B is revision B, built from the 1.1 sources; C is
# release 3.0, the 150 MHz grade on revision B's base, built from the 2.1
# sources with the speed patches
REVISION ?= A
BASE_RTL := $(sort $(wildcard rtl/*.sv))
RTL_FILES := $(BASE_RTL)
OPENROAD := openroad -no_init -threads $(THREADS) -exit
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
export RTL_FILES HYPOTHESES THREADS DESIGN_DIR REVISION

# Content stamps: each stage's stamp is named by a hash of its inputs and of the
# stage before it, so a stage is redone exactly when one of them changed
hash = $(shell (echo $(2); cat $(1)) | md5sum | cut -c1-12)
# Settings overridden from the environment count as inputs too
overrides := $(CORE_UTILIZATION) $(SRAM_HALO) $(TILE_CHANNEL) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(REVISION)
synth_hash := $(call hash,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/check_tmr.tcl flow/settings.tcl,$(HYPOTHESES) $(overrides))
floorplan_hash := $(call hash,flow/floorplan.tcl flow/views.tcl,$(synth_hash))
macros_hash := $(call hash,flow/macros.tcl,$(floorplan_hash))
pdn_hash := $(call hash,flow/pdn.tcl,$(macros_hash))
global_hash := $(call hash,flow/place_global.tcl flow/parasitics.tcl constraints/func.sdc,$(pdn_hash))
scan_hash := $(call hash,flow/scan.tcl,$(global_hash))
# Release 3.0 mirrors cells with its own script in three stages
mirroring_script := $(if $(filter C,$(REVISION)),flow/mirroring.tcl)
placed_hash := $(call hash,flow/place_detail.tcl flow/buffer_chains.tcl $(mirroring_script),$(scan_hash))
spares_hash := $(call hash,flow/spares.tcl,$(placed_hash))
# Revisions B and C build the tree on the placement with spare cells
cts_input := $(if $(filter B C,$(REVISION)),spares,placed)
cts_hash := $(call hash,flow/cts.tcl flow/buffer_chains.tcl flow/clock_cells.tcl constraints/func.sdc $(mirroring_script),$($(cts_input)_hash))
east_hold_hash := $(call hash,flow/east_hold.tcl constraints/func.sdc,$(cts_hash))
shift_hold_hash := $(call hash,flow/shift_hold.tcl constraints/shift.sdc $(mirroring_script),$(east_hold_hash))
groute_hash := $(call hash,flow/route_global.tcl flow/buffer_chains.tcl flow/clock_cells.tcl flow/row_fill.tcl constraints/func.sdc,$(shift_hold_hash))
route_hash := $(call hash,flow/route_detail.tcl,$(groute_hash))
antenna_hash := $(call hash,flow/route_antenna.tcl flow/row_fill.tcl,$(route_hash))
eco_hash := $(call hash,flow/eco.tcl flow/row_fill.tcl flow/extract.tcl flow/parasitics.tcl constraints/func.sdc,$(antenna_hash))
final_hash := $(call hash,flow/final.tcl,$(eco_hash))
gds_hash := $(call hash,flow/gds.py flow/fill.py,$(final_hash))
views_hash := $(call hash,flow/handoff.tcl constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc,$(final_hash))
stamp = $(DESIGN_DIR)/stamps/$(1).$(call hash_of,$(1))
hash_of = $($(1)_hash)

.PHONY: all synth floorplan macros pdn global scan place spares cts east_hold shift_hold groute route antenna eco final gds views handoff signoff scripts check timing congestion image clean
all: place check

synth: $(call stamp,synth)
floorplan: $(call stamp,floorplan)
macros: $(call stamp,macros)
pdn: $(call stamp,pdn)
place: $(call stamp,placed)
global: $(call stamp,global)
scan: $(call stamp,scan)
spares: $(call stamp,spares)
cts: $(call stamp,cts)
east_hold: $(call stamp,east_hold)
shift_hold: $(call stamp,shift_hold)
groute: $(call stamp,groute)
route: $(call stamp,route)
antenna: $(call stamp,antenna)
eco: $(call stamp,eco)
final: $(call stamp,final)
gds: $(call stamp,gds)
views: $(call stamp,views)

# Run a stage, keep its log and leave its stamp
define stage
	@mkdir -p $(DESIGN_DIR)/stamps $(DESIGN_DIR)/logs
	@rm -f $(DESIGN_DIR)/stamps/$(1).*
	@echo "== $(1)"
	($(2)) > $(DESIGN_DIR)/logs/$(1).log 2>&1 || (tail -20 $(DESIGN_DIR)/logs/$(1).log; exit 1)
	@touch $@
endef

$(call stamp,synth):
	$(call stage,synth,TMPDIR=/tmp yosys -c flow/synth.tcl && tclsh flow/check_tmr.tcl $(DESIGN_DIR))

$(call stamp,floorplan): $(call stamp,synth)
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(call stamp,macros): $(call stamp,floorplan)
	$(call stage,macros,$(OPENROAD) flow/macros.tcl)

$(call stamp,pdn): $(call stamp,macros)
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(call stamp,global): $(call stamp,pdn)
	$(call stage,global,$(OPENROAD) flow/place_global.tcl)

$(call stamp,scan): $(call stamp,global)
	$(call stage,scan,$(OPENROAD) flow/scan.tcl)

$(call stamp,placed): $(call stamp,scan)
	$(call stage,placed,$(OPENROAD) flow/place_detail.tcl)

# Spare cell groups in revision B, fixed before the tree
$(call stamp,spares): $(call stamp,placed)
	$(call stage,spares,$(OPENROAD) flow/spares.tcl)

$(call stamp,cts): $(call stamp,$(cts_input))
	$(call stage,cts,$(OPENROAD) flow/cts.tcl)

# Hold into the divided clock, at each corner alone
$(call stamp,east_hold): $(call stamp,cts)
	$(call stage,east_hold,for corner in fast slow; do \
	  input=east_hold; [ $$corner = fast ] && input=cts; \
	  CORNER=$$corner INPUT=$$input $(OPENROAD) flow/east_hold.tcl || exit 1; done)

# Hold in shift, at each corner alone
$(call stamp,shift_hold): $(call stamp,east_hold)
	$(call stage,shift_hold,for corner in fast slow; do \
	  input=shift_hold; [ $$corner = fast ] && input=east_hold; \
	  CORNER=$$corner INPUT=$$input $(OPENROAD) flow/shift_hold.tcl || exit 1; done)

$(call stamp,groute): $(call stamp,shift_hold)
	$(call stage,groute,$(OPENROAD) flow/route_global.tcl)

$(call stamp,route): $(call stamp,groute)
	$(call stage,route,$(OPENROAD) flow/route_detail.tcl)

$(call stamp,antenna): $(call stamp,route)
	$(call stage,antenna,$(OPENROAD) flow/route_antenna.tcl)

# Last timing repair on the extracted wires, and the changed nets routed again.
# Extraction runs in sessions of its own, before the repair and after it; the
# last one fails where setup or hold came out worse.
$(call stamp,eco): $(call stamp,antenna)
	$(call stage,eco,INPUT=antenna $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/eco.tcl && \
	  INPUT=eco REFERENCE=antenna $(OPENROAD) flow/extract.tcl)

$(call stamp,final): $(call stamp,eco)
	$(call stage,final,$(OPENROAD) flow/final.tcl)

# Stream the GDS with the seal ring, then fill it
$(call stamp,gds): $(call stamp,final)
	$(call stage,gds,$(KLAYOUT_PYTHON) flow/gds.py $(DESIGN_DIR) && $(KLAYOUT_PYTHON) flow/fill.py $(DESIGN_DIR))

# Hand-off views: Liberty and SPEF of each corner, LEF and both netlists with
# the slow one, and the SDC of each mode
$(call stamp,views): $(call stamp,final)
	$(call stage,views,for corner in slow typ fast; do CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; done; \
	  for mode in func mbist shift; do MODE=$$mode $(OPENROAD) flow/handoff.tcl || exit 1; done)

# Hand-off folder: the views and the filled GDS, with a manifest of sizes and checksums
handoff: $(call stamp,gds) $(call stamp,views)
	python3 flow/handoff.py --design $(DESIGN_DIR) --out $(DESIGN_DIR)/handoff $(if $(COMMIT),--commit "$(COMMIT)")

# Hold the placed design to the floorplan targets
check: $(call stamp,placed)
	$(OPENROAD) flow/check_floorplan.tcl

# Timing of every mode at a stage: the slow corner while clocks are ideal, the
# fast one too once the tree is built (make timing STAGE=cts)
STAGE ?= placed
timing_corners = $(if $(filter placed,$(STAGE)),slow,slow fast)
timing: $(call stamp,$(STAGE))
	@for corner in $(timing_corners); do \
	  for mode in func mbist shift; do \
	    MODE=$$mode CORNER=$$corner STAGE=$(STAGE) $(OPENROAD) flow/report_timing.tcl 2>&1 | grep -v "^\[INFO ODB"; \
	  done; \
	done

# Global routing congestion of the placed design
congestion: $(call stamp,placed)
	$(OPENROAD) flow/report_congestion.tcl

# Clock wire estimate from the global routes of the tree (make speed-clock-wire-fit)
.PHONY: clock-wire-fit
clock-wire-fit: $(call stamp,cts)
	@mkdir -p $(DESIGN_DIR)/logs
	$(OPENROAD) flow/clock_wire_fit.tcl > $(DESIGN_DIR)/logs/clock_wire_fit.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^\[WARNING\|Layer Metal" $(DESIGN_DIR)/logs/clock_wire_fit.log; exit $$status

# Picture of the placed layout
image: $(call stamp,placed)
	echo 'read_db $(DESIGN_DIR)/placed.odb; write_def $(DESIGN_DIR)/placed.def' | $(OPENROAD)
	python3 flow/layout_image.py $(DESIGN_DIR)/placed.def $(DESIGN_DIR)/placed.png \
	  $$(tclsh flow/lef_list.tcl)

# Landing checks: reference model, bench with mutants, the RTL upsets and the
# port comparison in one lane; the flow through detailed placement with its
# gates and the early sign-off of the placed constraints in two more, side by
# side. The source copies are made first, since the lanes share them.
SIGNOFF_CONFIG := signoff/barbacena.toml
ci_checks := model-test function eco-function fifo-function speed-function rtl-upset eco-rtl-upset fifo-rtl-upset \
  speed-bench speed-ir-scaled-bad port-compare port-compare-bad
ci_layout := gates early rev-b-gates rev-b-early fifo-map-check
ci_speed_layout := speed-gates speed-early
.PHONY: ci ci-checks ci-layout ci-speed-layout
ci:
	$(MAKE) --no-print-directory eco_src fifo_src speed_src
	@status=0; rm -rf build/ci_results; mkdir -p build; \
	$(MAKE) --no-print-directory ci-layout > build/ci_layout.log 2>&1 & \
	layout_run=$$!; \
	$(MAKE) --no-print-directory ci-speed-layout > build/ci_speed_layout.log 2>&1 & \
	speed_layout_run=$$!; \
	$(MAKE) --no-print-directory ci-checks || status=1; \
	wait $$layout_run || status=1; \
	cat build/ci_layout.log; \
	wait $$speed_layout_run || status=1; \
	cat build/ci_speed_layout.log; \
	passed=$$(cat build/ci_results/*.passed 2>/dev/null | wc -l); \
	failed=$$(cat build/ci_results/*.failed 2>/dev/null | wc -l); \
	expected=$(words $(ci_checks) $(ci_layout) $(ci_speed_layout)); \
	if [ $$((passed + failed)) -ne $$expected ]; then \
	  echo "ci: $$((passed + failed)) of $$expected checks ran"; status=1; fi; \
	[ $$failed -eq 0 ] || status=1; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# Run each check of a lane in turn, past a failure, and list the outcome
ci_targets_ci-checks := $(ci_checks)
ci_targets_ci-layout := $(ci_layout)
ci_targets_ci-speed-layout := $(ci_speed_layout)
ci-checks ci-layout ci-speed-layout:
	@mkdir -p build/ci_results; rm -f build/ci_results/$@.*; touch build/ci_results/$@.passed; \
	for target in $(ci_targets_$@); do \
	  if $(MAKE) --no-print-directory $$target; then echo $$target >> build/ci_results/$@.passed; \
	  else echo "FAIL $$target"; echo $$target >> build/ci_results/$@.failed; fi; \
	done; \
	test ! -s build/ci_results/$@.failed

model-test:
	python3 -m unittest -v model.test_model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

GATE_STAGE ?= placed
EARLY_OUT ?= build/signoff_early
gates: $(call stamp,$(GATE_STAGE))
	@for mode in func mbist shift; do \
	  MODE=$$mode STAGE=$(GATE_STAGE) $(OPENROAD) flow/check_flow.tcl || exit 1; \
	done
	STAGE=$(GATE_STAGE) $(OPENROAD) flow/check_floorplan.tcl

early: $(call stamp,$(GATE_STAGE))
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_DIR)/$(GATE_STAGE).odb --out $(EARLY_OUT)

clean:
	rm -rf $(DESIGN_DIR)

# The project's own checks of what the sign-off command does not measure, on
# the final database of one design. The variables below name the design's
# folders and sources; release 1.0's are the defaults, and the 1.1 ECO and
# revision B give their own through $(MAKE).
SIGNOFF_OUT := build/signoff/barbacena
SIGNOFF_FLAGS ?=
CHECK_NETLIST ?= $(DESIGN_DIR)/final.v
CHECK_SOURCE ?=
CHECK_DESIGN ?=
CHECK_WORK ?=
UPSET_FLAGS ?=
RTL_UPSET_TESTS ?=
FLOORPLAN_LOG ?=
IR_IMAGES ?= doc/images
IR_PREFIX ?=
IR_BOUNDS ?=
CLOCK_SLOW_BOUNDS ?=
source_flag = $(if $(CHECK_SOURCE),--source $(CHECK_SOURCE))
design_flag = $(if $(CHECK_DESIGN),--design $(CHECK_DESIGN))
work_flag = $(if $(CHECK_WORK),--work $(CHECK_WORK)/$(1))

project_checks := scan-flush scan-capture netlist-bist netlist-upset rtl-upset four-state east-latency clock-tree clock-density \
  topmetal2-spacing utilization ir-maps ir-before ir-after
# The decap fill and clock trunk rule of revisions B and C
project_checks += $(if $(filter B C,$(REVISION)),decap-report clock-rule ir-without-decaps)
.PHONY: project-checks $(project_checks)
project-checks:
	@status=0; \
	for check in $(project_checks); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

scripts: $(call stamp,gds)
	$(MAKE) --no-print-directory project-checks

scan-flush:
	python3 scripts/scan_flush_check.py --netlist $(CHECK_NETLIST) --chains $(DESIGN_DIR)/scan_chains.txt $(source_flag) \
	  $(call work_flag,scan_flush)

scan-capture:
	python3 scripts/scan_capture_check.py --netlist $(CHECK_NETLIST) --chains $(DESIGN_DIR)/scan_chains.txt $(source_flag) \
	  $(call work_flag,scan_capture)

netlist-bist:
	python3 scripts/netlist_bist_check.py --netlist $(CHECK_NETLIST) $(source_flag) $(call work_flag,netlist_bist)

netlist-upset:
	python3 scripts/netlist_upset_check.py --netlist $(CHECK_NETLIST) $(source_flag) $(UPSET_FLAGS) \
	  $(call work_flag,netlist_upset)

# Upsets and reset skew on the RTL, forced through tb/upset_tb.sv
rtl-upset:
	python3 scripts/rtl_upset_check.py $(source_flag) $(design_flag) $(RTL_UPSET_TESTS) $(call work_flag,rtl_upset)

four-state:
	python3 scripts/four_state_check.py --netlist $(CHECK_NETLIST) $(source_flag) $(call work_flag,four_state)

east-latency:
	python3 scripts/east_latency_check.py $(source_flag) $(design_flag) $(call work_flag,east_latency)

clock-tree:
	@status=0; \
	CORNER=slow $(CLOCK_SLOW_BOUNDS) $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	CORNER=fast $(OPENROAD) scripts/clock_tree.tcl || status=1; \
	exit $$status

clock-density:
	$(OPENROAD) scripts/clock_density.tcl

topmetal2-spacing:
	$(KLAYOUT_PYTHON) scripts/topmetal2_spacing.py $(DESIGN_DIR)/final.gds

utilization:
	$(if $(FLOORPLAN_LOG),FLOORPLAN_LOG=$(FLOORPLAN_LOG)) $(OPENROAD) scripts/utilization.tcl

decap-report:
	python3 scripts/decap_report.py --database $(DESIGN_DIR)/final.odb --run $(SIGNOFF_OUT)

clock-rule:
	python3 scripts/clock_rule.py $(DESIGN_DIR)/final.def

# Static IR maps per rail from the sign-off run's power and drop figures, on
# one colour range in mV for every map
IR_SCALE_MV := 0 6
ir-maps:
	python3 scripts/ir_maps.py --run $(SIGNOFF_OUT) --database $(DESIGN_DIR)/final.odb --out $(DESIGN_DIR)/ir \
	  --scale $(IR_SCALE_MV) $(IR_BOUNDS)

# IR maps of a copy of final.odb that a script writes: the sign-off command's
# power and IR steps on the copy, then its maps. Arguments: the script, the
# copy's name, the maps' name (the run goes to build/signoff/ir_NAME) and the
# bounds, if any.
define ir_copy_maps
@status=0; \
	$(OPENROAD) $(1) || exit 1; \
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D layout=$(2) --out build/signoff/$(IR_PREFIX)ir_$(3) || status=1; \
	python3 scripts/ir_maps.py --run build/signoff/$(IR_PREFIX)ir_$(3) --database $(DESIGN_DIR)/$(2).odb \
	  --name $(3) --out $(IR_IMAGES) --scale $(IR_SCALE_MV) $(4) || status=1; \
	exit $$status
endef

# IR maps of one routed database before and after the hot-spot repair of the
# power grid stage. The database before it is a copy of final.odb with the
# repair's shapes removed.
.PHONY: ir-before ir-after
ir-before:
	$(call ir_copy_maps,scripts/ir_without_repair.tcl,final_without_repair,before,)

ir-after:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D layout=final --out build/signoff/$(IR_PREFIX)ir_after || status=1; \
	python3 scripts/ir_maps.py --run build/signoff/$(IR_PREFIX)ir_after --database $(DESIGN_DIR)/final.odb \
	  --name after --out $(IR_IMAGES) --scale $(IR_SCALE_MV) $(IR_BOUNDS) || status=1; \
	exit $$status

# IR maps of the final database with its decaps taken out, against the IR
# bounds. The sign-off command's solver reads steps at the decaps' pin stubs
# that the rails do not have (runs/revision_b.rst), so in revision B this map
# shows the drop without them; the decaps draw only their leakage.
.PHONY: ir-without-decaps
ir-without-decaps:
	$(call ir_copy_maps,scripts/ir_without_decaps.tcl,final_without_decaps,without_decaps,$(IR_BOUNDS))

# Release 1.1: the interrupt on TMR_MISMATCH as an ECO on the 1.0 routed chip.
# The patches in eco/tmr_irq change a copy of the RTL and benches; the 1.0
# stages above, their scripts and their databases stay as they are.
ECO_DIR := build/tmr_irq
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/tmr_irq/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(BASE_RTL))
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/models/*.v))
eco_src_hash := $(call hash,$(ECO_PATCHES) $(BASE_RTL) $(BENCH_FILES),)
eco_synth_hash := $(call hash,flow/synth.tcl flow/abc.script flow/check_tmr.tcl flow/settings.tcl,$(eco_src_hash) $(HYPOTHESES) $(overrides))
eco_patch_hash := $(call hash,flow/eco_cones.py flow/eco_frozen.py,$(eco_synth_hash) $(final_hash))
eco_route_hash := $(call hash,flow/eco_functional.tcl flow/extract.tcl constraints/func.sdc,$(eco_patch_hash))
eco_final_hash := $(call hash,flow/final.tcl,$(eco_route_hash))
eco_gds_hash := $(call hash,flow/gds.py flow/fill.py,$(eco_final_hash))
eco_views_hash := $(call hash,flow/handoff.tcl constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc,$(eco_final_hash))
eco_stamp = $(ECO_DIR)/stamps/$(1).$($(1)_hash)
slow_libs = $(shell echo 'source flow/settings.tcl; puts $$libs(slow)' | tclsh)

# Run an ECO stage, keep its log and leave its stamp
define eco_stage
	@mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs
	@rm -f $(ECO_DIR)/stamps/$(1).*
	@echo "== $(1)"
	($(2)) > $(ECO_DIR)/logs/$(1).log 2>&1 || (tail -20 $(ECO_DIR)/logs/$(1).log; exit 1)
	@touch $@
endef

.PHONY: eco_src eco_synth eco_patch eco_route eco_final eco_gds eco_views eco_handoff
eco_src: $(call eco_stamp,eco_src)
eco_synth: $(call eco_stamp,eco_synth)
eco_patch: $(call eco_stamp,eco_patch)
eco_route: $(call eco_stamp,eco_route)
eco_final: $(call eco_stamp,eco_final)
eco_gds: $(call eco_stamp,eco_gds)
eco_views: $(call eco_stamp,eco_views)

# Copy the RTL and benches and apply the patches
$(call eco_stamp,eco_src):
	$(call eco_stage,eco_src,rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

# Synthesize the patched RTL with the 1.0 script
$(call eco_stamp,eco_synth): $(call eco_stamp,eco_src)
	$(call eco_stage,eco_synth,TMPDIR=/tmp RTL_FILES="$(ECO_RTL)" DESIGN_DIR=$(ECO_DIR) yosys -c flow/synth.tcl && \
	  tclsh flow/check_tmr.tcl $(ECO_DIR))

# Find the registers whose next state changed, and the gates that give it,
# against the 1.0 final netlist. The ECO configuration must already hold the
# exceptions and ceilings that flow/eco_frozen.py writes from this patch.
$(call eco_stamp,eco_patch): $(call eco_stamp,eco_synth) $(call stamp,final)
	$(call eco_stage,eco_patch,python3 flow/eco_cones.py --old $(DESIGN_DIR)/final.v --new $(ECO_DIR)/synth.v \
	  --def $(DESIGN_DIR)/final.def --liberty $(slow_libs) --prefix eco_tmr_irq --out $(ECO_DIR)/patch.json && \
	  python3 flow/eco_frozen.py --patch $(ECO_DIR)/patch.json --config signoff/barbacena_tmr_irq.toml --check)

# Apply the patch to the 1.0 final database and route the changed nets, then
# extract in a session of its own and compare with 1.0's last extraction
$(call eco_stamp,eco_route): $(call eco_stamp,eco_patch)
	$(call eco_stage,eco_route,mkdir -p $(ECO_DIR)/reports && cp $(DESIGN_DIR)/reports/eco_slack.txt $(ECO_DIR)/reports/start_slack.txt && \
	  START=$(DESIGN_DIR)/final.odb START_CHAINS=$(DESIGN_DIR)/scan_chains.txt \
	  PATCH=$(ECO_DIR)/patch.json PREFIX=eco_tmr_irq \
	  DESIGN_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_functional.tcl && \
	  INPUT=eco REFERENCE=start DESIGN_DIR=$(ECO_DIR) $(OPENROAD) flow/extract.tcl)

$(call eco_stamp,eco_final): $(call eco_stamp,eco_route)
	$(call eco_stage,eco_final,DESIGN_DIR=$(ECO_DIR) $(OPENROAD) flow/final.tcl)

$(call eco_stamp,eco_gds): $(call eco_stamp,eco_final)
	$(call eco_stage,eco_gds,$(KLAYOUT_PYTHON) flow/gds.py $(ECO_DIR) && $(KLAYOUT_PYTHON) flow/fill.py $(ECO_DIR))

$(call eco_stamp,eco_views): $(call eco_stamp,eco_final)
	$(call eco_stage,eco_views,for corner in slow typ fast; do CORNER=$$corner DESIGN_DIR=$(ECO_DIR) $(OPENROAD) flow/handoff.tcl || exit 1; done; \
	  for mode in func mbist shift; do MODE=$$mode DESIGN_DIR=$(ECO_DIR) $(OPENROAD) flow/handoff.tcl || exit 1; done)

eco_handoff: $(call eco_stamp,eco_gds) $(call eco_stamp,eco_views)
	python3 flow/handoff.py --design $(ECO_DIR) --out $(ECO_DIR)/handoff $(if $(COMMIT),--commit "$(COMMIT)")

# Release 1.1 checks: the bench, coverage and mutants of the patched RTL, and
# the project's own checks on the patched copy and on the 1.1 final database.
# Its starting utilization is 1.0's floorplan, and its IR maps go to its own
# folder.
ECO_SIGNOFF_CONFIG := signoff/barbacena_tmr_irq.toml
ECO_SIGNOFF_OUT := build/signoff/barbacena_tmr_irq
ECO_DESIGN := eco/tmr_irq/design.json
eco_check_vars := DESIGN_DIR=$(ECO_DIR) CHECK_SOURCE=$(ECO_SRC) CHECK_DESIGN=$(ECO_DESIGN) CHECK_WORK=tmr_irq \
  UPSET_FLAGS=--interrupt RTL_UPSET_TESTS="--test upsets --test reset_skew --test tmr_irq" \
  FLOORPLAN_LOG=$(DESIGN_DIR)/logs/floorplan.log SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  IR_IMAGES=$(ECO_DIR)/ir IR_PREFIX=tmr_irq_

.PHONY: eco-function eco-scripts eco-rtl-upset
eco-function: $(call eco_stamp,eco_src)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_tmr_irq_function

eco-scripts: $(call eco_stamp,eco_gds)
	$(MAKE) --no-print-directory project-checks $(eco_check_vars)

eco-rtl-upset: $(call eco_stamp,eco_src)
	$(MAKE) --no-print-directory rtl-upset $(eco_check_vars)

# Pictures of the 1.1 routed chip and of the patch's gates and registers on it
eco-images: $(call eco_stamp,eco_final)
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); print("\n".join([cell["name"] for cell in patch["cells"]] + [flop["name"] for flop in patch["added"]]))' \
	  $(ECO_DIR)/patch.json > $(ECO_DIR)/eco_cells.txt
	python3 flow/layout_image.py $(ECO_DIR)/final.def doc/images/routed.png $$(tclsh flow/lef_list.tcl)
	python3 flow/layout_image.py $(ECO_DIR)/final.def doc/images/eco_cells.png $$(tclsh flow/lef_list.tcl) \
	  --highlight $(ECO_DIR)/eco_cells.txt --label "ECO cells"

# Revision B: a new base from the 1.1 sources with spare cells, decap fill,
# the clock trunk rule and wider repair margins. It runs the 1.0 stages above
# in its own folder through $(MAKE), with REVISION=B.
REV_B_DIR := build/barbacena_rev_b
REV_B_SIGNOFF_CONFIG := signoff/barbacena_rev_b.toml
REV_B_SIGNOFF_OUT := build/signoff/barbacena_rev_b
rev_b_make := $(MAKE) --no-print-directory DESIGN_DIR=$(REV_B_DIR) REVISION=B RTL_FILES="$(ECO_RTL)"
# Revision B's own bounds: 1.0's clock tree and IR drop figures
rev_b_check_vars := CHECK_SOURCE=$(ECO_SRC) CHECK_DESIGN=$(ECO_DESIGN) CHECK_WORK=rev_b \
  UPSET_FLAGS=--interrupt RTL_UPSET_TESTS="--test upsets --test reset_skew --test tmr_irq" \
  SIGNOFF_CONFIG=$(REV_B_SIGNOFF_CONFIG) SIGNOFF_OUT=$(REV_B_SIGNOFF_OUT) IR_IMAGES=$(REV_B_DIR)/ir IR_PREFIX=rev_b_ \
  CLOCK_SLOW_BOUNDS="MAX_SKEW=0.565 MAX_INSERTION=3.204" IR_BOUNDS="--at-most VDD 0.4202 --at-most VSS 0.3488" \
  GATE_STAGE=spares EARLY_OUT=build/signoff_early_rev_b

# Any 1.0 stage or check of revision B: make rev-b-cts, rev-b-final, rev-b-gates
.PHONY: rev-b-build rev-b-scripts rev-b-handoff rev-b-image
rev-b-%: $(call eco_stamp,eco_src)
	$(rev_b_make) $(rev_b_check_vars) $*

rev-b-build: $(call eco_stamp,eco_src)
	$(rev_b_make) gds views

# Hand-off folder of revision B, with its spare cell list
rev-b-handoff: $(call eco_stamp,eco_src)
	$(rev_b_make) gds views
	python3 flow/handoff.py --design $(REV_B_DIR) --out $(REV_B_DIR)/handoff --spares $(if $(COMMIT),--commit "$(COMMIT)")

# Picture of revision B's routed chip with its spare cell groups
rev-b-image: $(call eco_stamp,eco_src)
	$(rev_b_make) final
	cut -d' ' -f1 $(REV_B_DIR)/spare_cells.txt > $(REV_B_DIR)/spare_names.txt
	python3 flow/layout_image.py $(REV_B_DIR)/final.def doc/images/rev_b_spares.png $$(tclsh flow/lef_list.tcl) \
	  --highlight $(REV_B_DIR)/spare_names.txt --label "spare cells"

rev-b-scripts: $(call eco_stamp,eco_src)
	$(rev_b_make) $(rev_b_check_vars) project-checks

# Release 2.1: the interrupt on FIFO_OVERFLOW as a change in metal alone on
# revision B's final database. The patches in eco/fifo_irq go on top of the 1.1
# copy; revision B's stages, scripts and databases stay as they are.
FIFO_DIR := build/fifo_irq
FIFO_SIGNOFF_CONFIG := signoff/barbacena_fifo_irq.toml
FIFO_SRC := $(FIFO_DIR)/src
FIFO_PATCHES := $(sort $(wildcard eco/fifo_irq/*.patch))
FIFO_RTL := $(addprefix $(FIFO_SRC)/,$(BASE_RTL))
fifo_src_hash := $(call hash,$(ECO_PATCHES) $(FIFO_PATCHES) $(BASE_RTL) $(BENCH_FILES),)
# Synthesis reads the RTL patches alone and is the same in either context, so
# its hash leaves out the bench patches and REVISION
FIFO_RTL_PATCHES := $(filter %/rtl.patch,$(ECO_PATCHES) $(FIFO_PATCHES))
fifo_synth_hash := $(call hash,$(FIFO_RTL_PATCHES) $(BASE_RTL) flow/synth.tcl flow/abc.script flow/check_tmr.tcl flow/settings.tcl,$(HYPOTHESES))
fifo_stamp = $(FIFO_DIR)/stamps/$(1).$($(1)_hash)

# Run a 2.1 stage, keep its log and leave its stamp
define fifo_stage
	@mkdir -p $(FIFO_DIR)/stamps $(FIFO_DIR)/logs
	@rm -f $(FIFO_DIR)/stamps/$(1).*
	@echo "== $(1)"
	($(2)) > $(FIFO_DIR)/logs/$(1).log 2>&1 || (tail -20 $(FIFO_DIR)/logs/$(1).log; exit 1)
	@touch $@
endef

.PHONY: fifo_src fifo_synth
fifo_src: $(call fifo_stamp,fifo_src)
fifo_synth: $(call fifo_stamp,fifo_synth)

# Copy the RTL and benches, and apply the 1.1 patches and then the 2.1 ones
$(call fifo_stamp,fifo_src):
	$(call fifo_stage,fifo_src,rm -rf $(FIFO_SRC) && mkdir -p $(FIFO_SRC) && cp -r rtl tb $(FIFO_SRC)/ && \
	  for patch in $(ECO_PATCHES) $(FIFO_PATCHES); do echo "applying $$patch"; patch -d $(FIFO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

# Synthesize the patched RTL with the 1.0 script
$(call fifo_stamp,fifo_synth): | $(call fifo_stamp,fifo_src)
	$(call fifo_stage,fifo_synth,TMPDIR=/tmp RTL_FILES="$(FIFO_RTL)" DESIGN_DIR=$(FIFO_DIR) yosys -c flow/synth.tcl && \
	  tclsh flow/check_tmr.tcl $(FIFO_DIR))

# The change itself runs in revision B's context (make fifo-build), where the
# final stamp is revision B's
ifeq ($(REVISION),B)
fifo_patch_hash := $(call hash,flow/eco_cones.py flow/eco_slacks.tcl,$(fifo_synth_hash) $(final_hash))
fifo_map_hash := $(call hash,flow/spare_map.py flow/eco_frozen.py,$(fifo_patch_hash))
fifo_route_hash := $(call hash,flow/eco_spares.tcl flow/eco_spares_timing.tcl flow/eco_spares_route.tcl flow/extract.tcl constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc,$(fifo_map_hash))
fifo_final_hash := $(call hash,flow/final.tcl,$(fifo_route_hash))
fifo_gds_hash := $(call hash,flow/gds.py flow/fill.py,$(fifo_final_hash))
fifo_views_hash := $(call hash,flow/handoff.tcl constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc,$(fifo_final_hash))

.PHONY: fifo_patch fifo_map fifo_route fifo_final fifo_gds fifo_views
fifo_patch: $(call fifo_stamp,fifo_patch)
fifo_map: $(call fifo_stamp,fifo_map)
fifo_route: $(call fifo_stamp,fifo_route)
fifo_final: $(call fifo_stamp,fifo_final)
fifo_gds: $(call fifo_stamp,fifo_gds)
fifo_views: $(call fifo_stamp,fifo_views)

# Find the cones that change against revision B's final netlist, each changed
# register through one pin of its old cone with a small difference where one
# exists, the pin chosen by revision B's extracted setup slack
$(call fifo_stamp,fifo_patch): $(call fifo_stamp,fifo_synth) $(call stamp,final)
	$(call fifo_stage,fifo_patch,mkdir -p $(FIFO_DIR) && SLACKS=$(FIFO_DIR)/start_slacks.txt $(OPENROAD) flow/eco_slacks.tcl && \
	  python3 flow/eco_cones.py --difference --slacks $(FIFO_DIR)/start_slacks.txt --old $(DESIGN_DIR)/final.v \
	  --new $(FIFO_DIR)/synth.v --def $(DESIGN_DIR)/final.def --liberty $(slow_libs) --prefix eco_fifo_irq --out $(FIFO_DIR)/patch.json)

# Map the patch onto the spare types, give each cell the nearest free spare,
# prove the mapped patch, and check that the configuration holds its frozen
# table and ceilings
$(call fifo_stamp,fifo_map): $(call fifo_stamp,fifo_patch)
	$(call fifo_stage,fifo_map,python3 flow/spare_map.py --patch $(FIFO_DIR)/patch.json --old $(DESIGN_DIR)/final.v \
	  --new $(FIFO_DIR)/synth.v --def $(DESIGN_DIR)/final.def --spares $(DESIGN_DIR)/spare_cells.txt \
	  --liberty $(slow_libs) --prefix eco_fifo_irq --work $(FIFO_DIR)/map --out $(FIFO_DIR)/map.json && \
	  python3 flow/eco_frozen.py --map $(FIFO_DIR)/map.json --config $(FIFO_SIGNOFF_CONFIG) --check)

# Rewire the spares on revision B's final database and route globally, check
# setup and hold through the changed nets in every mode at both corners on the
# global routes, then route in detail and extract, each in a session of its own
$(call fifo_stamp,fifo_route): $(call fifo_stamp,fifo_map)
	$(call fifo_stage,fifo_route,mkdir -p $(FIFO_DIR)/reports && cp $(DESIGN_DIR)/reports/eco_slack.txt $(FIFO_DIR)/reports/start_slack.txt && \
	  START=$(DESIGN_DIR)/final.odb START_CHAINS=$(DESIGN_DIR)/scan_chains.txt MAP=$(FIFO_DIR)/map.json PREFIX=eco_fifo_irq \
	  DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/eco_spares.tcl && \
	  for corner in slow fast; do for mode in func mbist shift; do \
	    MODE=$$mode CORNER=$$corner DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/eco_spares_timing.tcl || exit 1; done; done && \
	  DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/eco_spares_route.tcl && \
	  INPUT=eco REFERENCE=start DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/extract.tcl)

$(call fifo_stamp,fifo_final): $(call fifo_stamp,fifo_route)
	$(call fifo_stage,fifo_final,DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/final.tcl)

$(call fifo_stamp,fifo_gds): $(call fifo_stamp,fifo_final)
	$(call fifo_stage,fifo_gds,$(KLAYOUT_PYTHON) flow/gds.py $(FIFO_DIR) && $(KLAYOUT_PYTHON) flow/fill.py $(FIFO_DIR))

$(call fifo_stamp,fifo_views): $(call fifo_stamp,fifo_final)
	$(call fifo_stage,fifo_views,for corner in slow typ fast; do CORNER=$$corner DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/handoff.tcl || exit 1; done; \
	  for mode in func mbist shift; do MODE=$$mode DESIGN_DIR=$(FIFO_DIR) $(OPENROAD) flow/handoff.tcl || exit 1; done)
endif

# The 2.1 stages in revision B's context: make fifo-build, fifo-route
.PHONY: fifo-build fifo-patch fifo-map fifo-route fifo-final fifo-gds fifo-views
fifo-build: $(call eco_stamp,eco_src)
	$(rev_b_make) fifo_gds fifo_views

fifo-patch fifo-map fifo-route fifo-final fifo-gds fifo-views: $(call eco_stamp,eco_src)
	$(rev_b_make) $(subst -,_,$@)

# Any project check of 2.1: make fifo-clock-tree, fifo-scan-flush
fifo-%:
	$(MAKE) --no-print-directory $* $(fifo_check_vars)

# Release 2.1 checks on the patched copy
FIFO_SIGNOFF_OUT := build/signoff/barbacena_fifo_irq
FIFO_DESIGN := eco/fifo_irq/design.json
fifo_check_vars := DESIGN_DIR=$(FIFO_DIR) CHECK_SOURCE=$(FIFO_SRC) CHECK_DESIGN=$(FIFO_DESIGN) CHECK_WORK=fifo_irq \
  UPSET_FLAGS="--interrupt --fifo-flops $(FIFO_DIR)/map.json" RTL_UPSET_TESTS="--test upsets --test reset_skew --test tmr_irq --test fifo_irq" \
  SIGNOFF_CONFIG=$(FIFO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(FIFO_SIGNOFF_OUT) IR_IMAGES=$(FIFO_DIR)/ir IR_PREFIX=fifo_irq_ \
  FLOORPLAN_LOG=build/barbacena_rev_b/logs/floorplan.log IR_BOUNDS="--at-most VDD 0.4202 --at-most VSS 0.3488" \
  CLOCK_SLOW_BOUNDS="MAX_SKEW=0.424 MAX_INSERTION=3.204" REVISION=B

.PHONY: fifo-function fifo-rtl-upset
fifo-function: $(call fifo_stamp,fifo_src)
	signoff run $(FIFO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_fifo_irq_function

fifo-rtl-upset: $(call fifo_stamp,fifo_src)
	$(MAKE) --no-print-directory rtl-upset $(fifo_check_vars)

# The project's own checks on the 2.1 final database. Its clock tree bounds
# are the smaller of revision B's figures plus 20 ps and revision B's own
# bounds; its IR bounds are revision B's.
.PHONY: fifo-scripts fifo-handoff fifo-map-check
fifo-scripts: $(call fifo_stamp,fifo_src)
	$(MAKE) --no-print-directory project-checks $(fifo_check_vars)

# Hand-off folder of 2.1: the views, the change list, the spare cell list
# with each cell used or free, and the masks that change
fifo-handoff: $(call eco_stamp,eco_src)
	$(rev_b_make) fifo_gds fifo_views
	python3 flow/change_list.py --map $(FIFO_DIR)/map.json --spares $(REV_B_DIR)/spare_cells.txt \
	  --chains $(FIFO_DIR)/scan_chains.txt --hookup $(FIFO_DIR)/reports/hookup.txt --out $(FIFO_DIR)
	$(MAKE) --no-print-directory gds-compare
	python3 flow/handoff.py --design $(FIFO_DIR) --out $(FIFO_DIR)/handoff --spares --extra change_list.txt changed_masks.txt \
	  $(if $(COMMIT),--commit "$(COMMIT)")

# Picture of the spare cells that 2.1 uses and the nets that it routes
.PHONY: fifo-image
fifo-image: $(call eco_stamp,eco_src)
	$(rev_b_make) fifo_final
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["spares_used"]))' $(FIFO_DIR)/map.json \
	  > $(FIFO_DIR)/spares_used.txt
	python3 flow/layout_image.py $(FIFO_DIR)/final.def doc/images/fifo_irq_change.png $$(tclsh flow/lef_list.tcl) \
	  --highlight $(FIFO_DIR)/spares_used.txt --label "spares used" \
	  --nets $(FIFO_DIR)/reports/changed_nets.txt --net-label "nets routed"

# Steps 1 and 2 of the change for the landing checks: the patch against
# revision B's placement with spares, its mapping onto the spare types alone,
# a free spare for every cell, and the proof of the mapped patch
FIFO_PLACED_DIR := build/fifo_irq_placed
fifo-map-check: $(call fifo_stamp,fifo_synth)
	$(rev_b_make) spares
	mkdir -p $(FIFO_PLACED_DIR)
	echo 'read_db $(REV_B_DIR)/spares.odb; write_verilog $(FIFO_PLACED_DIR)/spares.v; write_def $(FIFO_PLACED_DIR)/spares.def' | $(OPENROAD)
	python3 flow/eco_cones.py --difference --old $(FIFO_PLACED_DIR)/spares.v --new $(FIFO_DIR)/synth.v \
	  --def $(FIFO_PLACED_DIR)/spares.def --liberty $(slow_libs) --prefix eco_fifo_irq --out $(FIFO_PLACED_DIR)/patch.json
	python3 flow/spare_map.py --patch $(FIFO_PLACED_DIR)/patch.json --old $(FIFO_PLACED_DIR)/spares.v \
	  --new $(FIFO_DIR)/synth.v --def $(FIFO_PLACED_DIR)/spares.def --spares $(REV_B_DIR)/spare_cells.txt \
	  --liberty $(slow_libs) --prefix eco_fifo_irq --work $(FIFO_PLACED_DIR)/map --out $(FIFO_PLACED_DIR)/map.json
	python3 tests/cases/spares/bad_patch.py $(FIFO_PLACED_DIR)/patch.json $(FIFO_PLACED_DIR)/bad_patch.json
	@if python3 flow/spare_map.py --patch $(FIFO_PLACED_DIR)/bad_patch.json --old $(FIFO_PLACED_DIR)/spares.v \
	  --new $(FIFO_DIR)/synth.v --def $(FIFO_PLACED_DIR)/spares.def --spares $(REV_B_DIR)/spare_cells.txt \
	  --liberty $(slow_libs) --prefix eco_fifo_irq --work $(FIFO_PLACED_DIR)/bad_map --out $(FIFO_PLACED_DIR)/bad_map.json \
	  > $(FIFO_PLACED_DIR)/bad_map.log 2>&1; then \
	  echo "the proof passed a patch with a wrong gate"; exit 1; \
	fi; \
	grep "FAIL the mapped patch is not proved" $(FIFO_PLACED_DIR)/bad_map.log && \
	  echo "fifo-map-check: the proof fails on the patch with a wrong gate, as it must"

# Bad inputs of the project's checks, each of which must fail on them. The
# spare cases need revision B (make rev-b-spares-bad); the clock gate case runs
# on any final database. The inputs are written into the design's folder.
comma := ,
spare_work = --work $(if $(CHECK_WORK),$(CHECK_WORK)/)$(1)

# Run a check that must fail, and pass only if it failed and printed the given
# text. Arguments: the command, its log and the text.
define expect_failure
@($(1)) > $(2) 2>&1; status=$$?; grep -v "^\[INFO ODB" $(2); \
	if [ $$status -ne 0 ] && grep -qF -- "$(3)" $(2); then echo "failed as it must: $(3)"; \
	else echo "error: no failure with '$(3)' (exit status $$status)"; exit 1; fi
endef

# Both spare cases of one scan check: the small netlist kept in tests/cases/spares,
# and revision B's final netlist with a spare flop put to use. Argument: the script.
small_spare_case := --netlist tests/cases/spares/used_spare.v --chains tests/cases/spares/used_spare_chains.txt
used_spare_case = --netlist $(DESIGN_DIR)/final_used_spare.v --chains $(DESIGN_DIR)/scan_chains.txt $(source_flag)
define scan_bad
$(call expect_failure,python3 scripts/$(1).py $(small_spare_case) $(call spare_work,small_spare_$(1)),$(DESIGN_DIR)/logs/small_spare_$(1).log,1 flops of the netlist are on no chain: spare_0_sdfrbpq_1)
$(call expect_failure,python3 scripts/$(1).py $(used_spare_case) $(call spare_work,used_spare_$(1)),$(DESIGN_DIR)/logs/used_spare_$(1).log,1 flops of the netlist are on no chain: spare_0_sdfrbpq_0)
endef

.PHONY: spare-inputs scan-flush-bad scan-capture-bad floorplan-bad spares-bad clock-density-bad
spare-inputs:
	INPUT=spares $(OPENROAD) tests/cases/spares/used_spare.tcl
	INPUT=final $(OPENROAD) tests/cases/spares/used_spare.tcl

scan-flush-bad: spare-inputs
	$(call scan_bad,scan_flush_check)

scan-capture-bad: spare-inputs
	$(call scan_bad,scan_capture_check)

floorplan-bad: spare-inputs
	$(call expect_failure,STAGE=spares_used_spare $(OPENROAD) flow/check_floorplan.tcl,$(DESIGN_DIR)/logs/used_spare_floorplan.log,FAIL 1 scan flops on no chain$(comma) such as spare_0_sdfrbpq_0)

spares-bad: scan-flush-bad scan-capture-bad floorplan-bad

# The clock gate as the seventh clock cell of a 40 um square
clock-density-bad:
	$(OPENROAD) tests/cases/clock_gate_square.tcl
	$(call expect_failure,DATABASE=$(DESIGN_DIR)/clock_gate_square.odb $(OPENROAD) scripts/clock_density.tcl,$(DESIGN_DIR)/logs/clock_gate_square.log,FIGURE clock_cells_per_square 7)

# Layer comparison of revision B's and 2.1's GDS, which writes the masks that
# change for the hand-off
GDS_BAD_DIR := build/gds_compare_bad
.PHONY: gds-compare gds-compare-bad
gds-compare:
	$(KLAYOUT_PYTHON) scripts/gds_compare.py $(REV_B_DIR)/final.gds $(FIFO_DIR)/final.gds --changed-masks $(FIFO_DIR)/changed_masks.txt

# Move one Activ shape of revision B's GDS by 10 nm; the comparison must fail
gds-compare-bad:
	mkdir -p $(GDS_BAD_DIR)
	$(KLAYOUT_PYTHON) scripts/gds_compare.py --make-bad $(REV_B_DIR)/final.gds $(GDS_BAD_DIR)/final.gds
	@$(KLAYOUT_PYTHON) scripts/gds_compare.py $(REV_B_DIR)/final.gds $(GDS_BAD_DIR)/final.gds > $(GDS_BAD_DIR)/compare.log 2>&1; \
	status=$$?; cat $(GDS_BAD_DIR)/compare.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL base layers differ: Activ" $(GDS_BAD_DIR)/compare.log; then \
	  echo "gds-compare-bad: the comparison failed on the moved Activ shape, as it must"; \
	else echo "gds-compare-bad: error, the comparison did not fail on the moved Activ shape (exit status $$status)"; exit 1; fi

# Release 3.0: the 150 MHz grade on a new base. Its source is the 2.1 copy
# with the patches in eco/speed_150 on top, and it runs the 1.0 stages in its
# own folder through $(MAKE) with REVISION=C, which sets the 6.666 ns period.
SPEED_DIR := build/barbacena_150
SPEED_WORK := build/speed_150
SPEED_SRC := $(SPEED_WORK)/src
SPEED_PATCHES := $(sort $(wildcard eco/speed_150/*.patch))
SPEED_RTL := $(addprefix $(SPEED_SRC)/,$(BASE_RTL))
SPEED_SIGNOFF_CONFIG := signoff/barbacena_150.toml
SPEED_SIGNOFF_OUT := build/signoff/barbacena_150
SPEED_133_SIGNOFF_CONFIG := signoff/barbacena_150_at_133.toml
SPEED_133_SIGNOFF_OUT := build/signoff/barbacena_150_at_133
SPEED_DESIGN := eco/speed_150/design.json
speed_src_hash := $(call hash,$(ECO_PATCHES) $(FIFO_PATCHES) $(SPEED_PATCHES) $(BASE_RTL) $(BENCH_FILES),)
speed_stamp = $(SPEED_WORK)/stamps/$(1).$($(1)_hash)
speed_make := $(MAKE) --no-print-directory DESIGN_DIR=$(SPEED_DIR) REVISION=C RTL_FILES="$(SPEED_RTL)"

.PHONY: speed_src
speed_src: $(call speed_stamp,speed_src)

# Copy the RTL and benches, and apply the 1.1, 2.1 and 3.0 patches in turn
$(call speed_stamp,speed_src):
	@mkdir -p $(SPEED_WORK)/stamps $(SPEED_WORK)/logs
	@rm -f $(SPEED_WORK)/stamps/speed_src.*
	@echo "== speed_src"
	(rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_SRC) && cp -r rtl tb $(SPEED_SRC)/ && \
	  for patch in $(ECO_PATCHES) $(FIFO_PATCHES) $(SPEED_PATCHES); do echo "applying $$patch"; \
	  patch -d $(SPEED_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done) > $(SPEED_WORK)/logs/speed_src.log 2>&1 || \
	  (cat $(SPEED_WORK)/logs/speed_src.log; exit 1)
	@touch $@

# The project's own checks on 3.0. The locked netlist benches run at 7.5 ns
# with unit delays; the clock tree is held to the specification's bounds. The
# IR maps come from the sign-off run at 133.33 MHz, because the power check
# at 150 MHz stops on Verilator's $realtime fault (signoff/pending); make
# speed-ir-scaled carries its drop to 150 MHz power.
speed_check_vars := CHECK_SOURCE=$(SPEED_SRC) CHECK_DESIGN=$(SPEED_DESIGN) CHECK_WORK=speed_150 \
  UPSET_FLAGS="--interrupt --fifo-flops tests/cases/speed_150/irq_enable_bit3.txt" \
  RTL_UPSET_TESTS="--test upsets --test reset_skew --test tmr_irq --test fifo_irq --now-written" \
  SIGNOFF_CONFIG=$(SPEED_133_SIGNOFF_CONFIG) SIGNOFF_OUT=$(SPEED_133_SIGNOFF_OUT) IR_IMAGES=$(SPEED_DIR)/ir IR_PREFIX=speed_150_ \
  IR_BOUNDS="--limits signoff/barbacena_150.limits.toml" GATE_STAGE=spares EARLY_OUT=build/signoff_early_150

# Any 1.0 stage or check of 3.0: make speed-place, speed-final, speed-gates
.PHONY: speed-build speed-scripts speed-handoff speed-image speed-function
speed-%: $(call speed_stamp,speed_src)
	$(speed_make) $(speed_check_vars) $*

speed-build: $(call speed_stamp,speed_src)
	$(speed_make) gds views

speed-scripts: $(call speed_stamp,speed_src)
	$(speed_make) $(speed_check_vars) project-checks

# Bench, coverage and mutants of the 3.0 copy at 6.666 ns
speed-function: $(call speed_stamp,speed_src)
	signoff run $(SPEED_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function_150

# Hand-off folder of 3.0, with its spare cell list
speed-handoff: $(call speed_stamp,speed_src)
	$(speed_make) gds views
	python3 flow/handoff.py --design $(SPEED_DIR) --out $(SPEED_DIR)/handoff --spares $(if $(COMMIT),--commit "$(COMMIT)")

# Picture of the 3.0 routed chip
speed-image: $(call speed_stamp,speed_src)
	$(speed_make) final
	python3 flow/layout_image.py $(SPEED_DIR)/final.def doc/images/barbacena_150.png $$(tclsh flow/lef_list.tcl)

# Output ports of the 2.1 and 3.0 copies at every clk edge of every bench run
# of the 3.0 design file, at the same period and seed
PORT_BAD_SRC := $(SPEED_WORK)/one_stage/src
.PHONY: port-compare port-compare-bad
port-compare: $(call fifo_stamp,fifo_src) $(call speed_stamp,speed_src)
	python3 scripts/port_compare.py --design $(SPEED_DESIGN) --reference $(FIFO_SRC) --candidate $(SPEED_SRC)

# The 3.0 copy with one more register stage before the east ports; the
# comparison must fail on it with a difference
port-compare-bad: $(call fifo_stamp,fifo_src) $(call speed_stamp,speed_src)
	rm -rf $(PORT_BAD_SRC) && mkdir -p $(PORT_BAD_SRC) && cp -r $(SPEED_SRC)/rtl $(SPEED_SRC)/tb $(PORT_BAD_SRC)/
	patch -d $(PORT_BAD_SRC) -p1 --no-backup-if-mismatch < tests/cases/speed_150/one_stage.patch
	$(call expect_failure,python3 scripts/port_compare.py --design $(SPEED_DESIGN) --reference $(FIFO_SRC) \
	  --candidate $(PORT_BAD_SRC) --work port_compare_bad,$(SPEED_WORK)/logs/port_compare_bad.log,first difference at edge)

# The bench of the 3.0 copy at 6.666 ns with now_ps() written out, in place of
# the sign-off command's bench runs, which Verilator's $realtime fault stops
# (signoff/pending). The BIST-in-traffic run is a listed miss: the bench's own
# SPI timing loses a race with the chip's report below 7.4 ns.
.PHONY: speed-bench realtime-case
speed-bench: $(call speed_stamp,speed_src)
	python3 scripts/bench_check.py --design $(SPEED_DESIGN) --source $(SPEED_SRC) --listed-miss test=bist

# Static drop at 150 MHz power, scaled from the sign-off run at 133.33 MHz on
# the same database, in place of the 150 MHz power and IR checks; and the same
# scaling seen failing on a report whose drop is near the limit
.PHONY: speed-ir-scaled speed-ir-scaled-bad
speed-ir-scaled:
	python3 scripts/ir_scaled.py --report $(SPEED_133_SIGNOFF_OUT)/report.json --to-ns 6.666 \
	  --limits signoff/barbacena_150.limits.toml

speed-ir-scaled-bad:
	$(call expect_failure,python3 scripts/ir_scaled.py --report tests/cases/speed_150/ir_report_high.json \
	  --to-ns 6.666 --limits signoff/barbacena_150.limits.toml,build/ir_scaled_bad.log,ir scaled: FAIL)

# Verilator's $realtime fault on its own: the product reads 3000 at 3.333 ns
realtime-case:
	rm -rf $(SPEED_WORK)/realtime_case && mkdir -p $(SPEED_WORK)/realtime_case
	verilator --binary --timing -Wno-fatal --Mdir $(SPEED_WORK)/realtime_case -o case \
	  tests/cases/speed_150/realtime_product.sv > $(SPEED_WORK)/realtime_case/build.log 2>&1
	$(SPEED_WORK)/realtime_case/case | grep "^product"

# Whole sign-off: release 1.0 and its 1.1 ECO, revision B with the 2.1 change,
# and release 3.0, three chains side by side, each to GDS and its views; then
# the sign-off command on the six configurations, the project's checks on each
# final database, the layer comparison of revision B's and 2.1's GDS, and the
# bench of the 3.0 copy at 6.666 ns with the port comparison of 2.1 and 3.0.
# Every part runs; the target fails at the end if any part failed. The ECO
# stages are defined above, so this target comes last, where its
# prerequisites expand to their stamps.
# The sign-off runs go two at a time, each pair once its chain is built and
# the pair before it has ended: four side by side ran out of memory on a 48 GB
# machine in their DRC and LVS steps, and one pair with a build beside it
# peaked at 33 GB. The project's checks of a chain run in the background after
# its pair.
# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv.
signoff:
	@status=0; mkdir -p build/signoff; \
	( $(MAKE) --no-print-directory rev-b-build && $(MAKE) --no-print-directory fifo-build ) > build/signoff/rev_b_build.log 2>&1 & \
	rev_b_run=$$!; \
	$(MAKE) --no-print-directory speed-build > build/signoff/speed_build.log 2>&1 & \
	speed_run=$$!; \
	scripts_run=; rev_b_scripts_run=; \
	if $(MAKE) --no-print-directory gds views eco_gds eco_views; then \
	  signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff/barbacena_tmr_irq.log 2>&1 & \
	  eco_run=$$!; \
	  signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  wait $$eco_run || status=1; \
	  cat build/signoff/barbacena_tmr_irq.log; \
	  ( result=0; $(MAKE) --no-print-directory scripts || result=1; \
	    $(MAKE) --no-print-directory eco-scripts || result=1; exit $$result ) > build/signoff/scripts.log 2>&1 & \
	  scripts_run=$$!; \
	else \
	  status=1; \
	fi; \
	if wait $$rev_b_run; then \
	  cat build/signoff/rev_b_build.log; \
	  signoff run $(FIFO_SIGNOFF_CONFIG) --out $(FIFO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff/barbacena_fifo_irq.log 2>&1 & \
	  fifo_run=$$!; \
	  signoff run $(REV_B_SIGNOFF_CONFIG) --out $(REV_B_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff/barbacena_rev_b.log 2>&1 || status=1; \
	  wait $$fifo_run || status=1; \
	  cat build/signoff/barbacena_rev_b.log build/signoff/barbacena_fifo_irq.log; \
	  ( result=0; $(MAKE) --no-print-directory rev-b-scripts || result=1; \
	    $(MAKE) --no-print-directory fifo-scripts || result=1; \
	    $(MAKE) --no-print-directory gds-compare || result=1; exit $$result ) > build/signoff/rev_b_scripts.log 2>&1 & \
	  rev_b_scripts_run=$$!; \
	else \
	  status=1; cat build/signoff/rev_b_build.log; \
	fi; \
	if wait $$speed_run; then \
	  cat build/signoff/speed_build.log; \
	  signoff run $(SPEED_133_SIGNOFF_CONFIG) --out $(SPEED_133_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff/barbacena_150_at_133.log 2>&1 & \
	  speed_133_run=$$!; \
	  signoff run $(SPEED_SIGNOFF_CONFIG) --out $(SPEED_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff/barbacena_150.log 2>&1 || status=1; \
	  wait $$speed_133_run || status=1; \
	  cat build/signoff/barbacena_150.log build/signoff/barbacena_150_at_133.log; \
	  $(MAKE) --no-print-directory speed-scripts || status=1; \
	  $(MAKE) --no-print-directory speed-bench || status=1; \
	  $(MAKE) --no-print-directory speed-ir-scaled || status=1; \
	  $(MAKE) --no-print-directory port-compare || status=1; \
	else \
	  status=1; cat build/signoff/speed_build.log; \
	fi; \
	if [ -n "$$scripts_run" ]; then wait $$scripts_run || status=1; cat build/signoff/scripts.log; fi; \
	if [ -n "$$rev_b_scripts_run" ]; then wait $$rev_b_scripts_run || status=1; cat build/signoff/rev_b_scripts.log; fi; \
	exit $$status
