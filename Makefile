SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place
MAKEFLAGS += --no-builtin-rules

THREADS ?= 8

include flow/config.mk

# TOOLS AND PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM
OPENROAD ?= openroad
export QT_QPA_PLATFORM = offscreen
OPENROAD_RUN = $(OPENROAD) -no_init -threads $(THREADS) -exit < /dev/null

# LEVELS
# Two levels are built from one checkout: the base (release 1.1 with spare
# cells) and eco1, the base's finished database with ECO 1 wired into its
# spares. LEVEL=eco1 gives every folder below the eco1 level's own.
LEVEL ?= base
ifeq ($(LEVEL),base)
LEVEL_DIR = build
LEVEL_SUFFIX =
else ifeq ($(LEVEL),eco1)
LEVEL_DIR = build/eco1
LEVEL_SUFFIX = _eco1
else
$(error LEVEL is base or eco1, not $(LEVEL))
endif

# BUILD FOLDERS
FLOW_WORK = $(LEVEL_DIR)/flow
BASE_WORK = build/flow
BASE_STAGE_DIR = $(BASE_WORK)/stages
BASE_NETLIST = $(BASE_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
ORFS_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
export STAGE_DIR = $(FLOW_WORK)/stages
export NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
LOG_DIR = $(FLOW_WORK)/logs/stages
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS)

# Each stage has a key file that holds the hashes of its inputs. The key is
# rewritten only when they change, so make redoes a stage only then.
# Two makes in one tree (a check beside a level's build) may update a key at
# once, so each writes its own temporary file.
define update_key
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_SETTINGS = THREADS=$(THREADS) FILES=$(VERILOG_FILES)

ifeq ($(LEVEL),base)
$(STAGE_DIR)/synth.key: $(VERILOG_FILES) flow/config.mk FORCE
	$(call update_key,$(SYNTH_SETTINGS))

$(NETLIST): $(STAGE_DIR)/synth.key
	@mkdir -p $(LOG_DIR)
	$(ORFS) do-yosys-canonicalize do-yosys
	grep "Chip area" $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt
endif

.PHONY: synth
synth: $(NETLIST)

# OWN STAGES
STAGE_SETTINGS = THREADS=$(THREADS)
COMMON = flow/common.tcl flow/config.mk $(SDC_FILE)

# $(1) stage, $(2) its input
define stage_rules
$(STAGE_DIR)/$(1).key: $(2) flow/$(1).tcl $(COMMON) FORCE
	$$(call update_key,$$(STAGE_SETTINGS))

$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(1).key
	@mkdir -p $(LOG_DIR)
	REPORT_DIR=$(FLOW_WORK)/reports/$(1) $(OPENROAD_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
	@test -s $$@
endef

SPARE_ROUTES = flow/spare_routes.tcl flow/wire_shapes.tcl

ifeq ($(LEVEL),base)
$(eval $(call stage_rules,floorplan,$(NETLIST)))
$(eval $(call stage_rules,scan,$(STAGE_DIR)/floorplan.odb))
$(eval $(call stage_rules,tapcell,$(STAGE_DIR)/scan.odb))
$(eval $(call stage_rules,pdn,$(STAGE_DIR)/tapcell.odb))
$(eval $(call stage_rules,global_place,$(STAGE_DIR)/pdn.odb))
$(eval $(call stage_rules,spares,$(STAGE_DIR)/global_place.odb))
$(eval $(call stage_rules,fanout_trees,$(STAGE_DIR)/spares.odb))
$(eval $(call stage_rules,detail_place,$(STAGE_DIR)/fanout_trees.odb))
$(eval $(call stage_rules,stitch,$(STAGE_DIR)/detail_place.odb))
$(eval $(call stage_rules,cts,$(STAGE_DIR)/stitch.odb flow/clock_trim.tcl))
$(eval $(call stage_rules,post_cts,$(STAGE_DIR)/cts.odb))
$(eval $(call stage_rules,global_route,$(STAGE_DIR)/post_cts.odb $(SPARE_ROUTES)))
$(eval $(call stage_rules,detail_route,$(STAGE_DIR)/global_route.odb $(SPARE_ROUTES)))
$(eval $(call stage_rules,extract,$(STAGE_DIR)/detail_route.odb))
$(eval $(call stage_rules,finish,$(STAGE_DIR)/eco.odb $(SPARE_ROUTES) flow/eco_route.tcl))

# The ECO edits on the first extraction (flow/eco.tcl). Each round after it
# checks a new extraction in one session: data slews over the aim, setup and
# hold, and the clock targets. Where one misses, the next session sizes or
# buffers, trims the clock, repairs hold and routes (flow/eco_round.tcl).
# The first database whose check is clean is the stage's, after one round
# of clock power swaps once nothing else is left. The stage fails when four
# rounds of repair leave a slew or a timing miss; a clock figure that the
# trim cannot mend is left to the record.
ECO_STAGE_INPUTS = $(STAGE_DIR)/extract.odb flow/eco.tcl flow/eco_round.tcl flow/clock_trim.tcl flow/routed_slew.tcl \
  flow/slew_check.tcl flow/slew_fix.tcl $(SPARE_ROUTES) $(COMMON)
ECO_REPORTS = $(FLOW_WORK)/reports/eco
$(STAGE_DIR)/eco.key: $(ECO_STAGE_INPUTS) FORCE
	$(call update_key,$(STAGE_SETTINGS))

$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/eco.key
	@mkdir -p $(LOG_DIR)
	rm -f $(STAGE_DIR)/eco_round*.odb $(STAGE_DIR)/eco_round*.spef $(ECO_REPORTS)/slew_plan_*.txt $(ECO_REPORTS)/clock_settled.txt \
	  $(ECO_REPORTS)/clock_power.txt
	REPORT_DIR=$(ECO_REPORTS) $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log
	@db=$(STAGE_DIR)/eco_round0.odb; for round in 1 2 3 4 5; do \
	  ECO_STEP=check ECO_ROUND=$$round ECO_LAST_ROUND=5 ECO_IN_DB=$$db REPORT_DIR=$(ECO_REPORTS) \
	    $(OPENROAD_RUN) flow/eco_round.tcl 2>&1 | tee $(LOG_DIR)/eco_check_$$round.log; \
	  if grep -q "^eco round $$round: nothing to mend" $(LOG_DIR)/eco_check_$$round.log; then \
	    cp $$db $@; echo "eco: $$db taken, clean at round $$round"; exit 0; \
	  fi; \
	  test $$round -lt 5 || break; \
	  ECO_STEP=fix ECO_ROUND=$$round ECO_LAST_ROUND=5 ECO_IN_DB=$$db ECO_OUT_DB=$(STAGE_DIR)/eco_round$$round.odb REPORT_DIR=$(ECO_REPORTS) \
	    $(OPENROAD_RUN) flow/eco_round.tcl 2>&1 | tee $(LOG_DIR)/eco_fix_$$round.log; \
	  db=$(STAGE_DIR)/eco_round$$round.odb; \
	done; echo "eco: slew or timing misses left after 4 rounds of repair"; exit 1
else
# ECO 1 on the base's finished database, which a make of the base level
# brings up to date first.
.PHONY: base-finish
base-finish:
	$(MAKE) --no-print-directory LEVEL=base finish

$(BASE_STAGE_DIR)/finish.odb: base-finish

# The spare outputs' access points are found again on a copy of the base
# (flow/eco_access.tcl), which the ECO then reads. A tapped net keeps its
# wire and is routed on a branch to its new pins (flow/eco_route.tcl). A
# violation between a branch and its own kept wire is mended by a filled
# gap. When the router leaves a branch with any other violation, the
# session stops and names its net, and the next session, up to the third,
# routes the named nets in full, or from their next pin where their wire
# reaches Via4. Each repair round plans in one session, on the extraction
# (flow/eco1_repair.tcl). A plan of inverter pairs for nets over 90% of
# their slew limit sends the round back to a new ECO session with those
# nets named; a plan of hold and antenna repairs is applied and routed in
# another session. The first round whose plan is empty checks the result,
# and its input is the ECO's database. Three rounds at most. ECO1_WHOLE
# names nets to route in full from the first session, for trials on a base
# whose branch conflicts are known.
ECO1_WHOLE ?=
ECO1_STAGE_INPUTS = $(BASE_STAGE_DIR)/finish.odb flow/eco_access.tcl flow/eco1.tcl flow/eco1_repair.tcl flow/eco_route.tcl \
  flow/wire_shapes.tcl flow/eco_slew.tcl $(COMMON)
ECO1_REPORTS = $(FLOW_WORK)/reports/eco1
ECO1_PAIRS = $(ECO1_REPORTS)/pair_nets.txt
$(STAGE_DIR)/finish.key: $(ECO1_STAGE_INPUTS) FORCE
	$(call update_key,$(STAGE_SETTINGS))

$(STAGE_DIR)/finish.odb: $(STAGE_DIR)/finish.key
	@mkdir -p $(LOG_DIR) $(ECO1_REPORTS)
	rm -f $(ECO1_REPORTS)/repairs.txt $(ECO1_REPORTS)/branch_conflicts.txt $(ECO1_REPORTS)/eco_slews_round*.rpt \
	  $(ECO1_REPORTS)/repair_plan_*.txt $(STAGE_DIR)/eco1_round*.odb
	: > $(ECO1_PAIRS)
	ECO_BASE_DB=$(BASE_STAGE_DIR)/finish.odb ECO_ACCESS_DB=$(STAGE_DIR)/eco1_access.odb REPORT_DIR=$(ECO1_REPORTS) \
	  $(OPENROAD_RUN) flow/eco_access.tcl 2>&1 | tee $(LOG_DIR)/eco1_access.log
	@whole="$(ECO1_WHOLE)"; session_due=1; for round in 1 2 3; do \
	  if test $$session_due = 1; then \
	    for session in 1 2 3; do \
	      log=$(LOG_DIR)/eco1$$(test $$round = 1 || echo _round$$round)$$(test $$session = 1 || echo _session$$session).log; \
	      echo "eco1 round $$round session $$session, routed in full: $$whole; inverter pairs: $$(tr '\n' ' ' < $(ECO1_PAIRS))"; \
	      ECO_WHOLE_NETS="$$whole" ECO_PAIR_NETS="$$(tr '\n' ' ' < $(ECO1_PAIRS))" ECO_BASE_DB=$(STAGE_DIR)/eco1_access.odb \
	        ECO_OUT_DB=$(STAGE_DIR)/eco1_round0.odb REPORT_DIR=$(ECO1_REPORTS) $(OPENROAD_RUN) flow/eco1.tcl 2>&1 | tee $$log && break; \
	      test -s $(ECO1_REPORTS)/branch_conflicts.txt -a $$session -lt 3 || exit 1; \
	      whole="$$whole $$(tr '\n' ' ' < $(ECO1_REPORTS)/branch_conflicts.txt)"; \
	      rm $(ECO1_REPORTS)/branch_conflicts.txt; \
	    done; \
	    rm -f $(ECO1_REPORTS)/repairs.txt; db=$(STAGE_DIR)/eco1_round0.odb; session_due=0; \
	  fi; \
	  ECO_STEP=plan ECO_ROUND=$$round ECO_IN_DB=$$db ECO_PAIR_NETS="$$(tr '\n' ' ' < $(ECO1_PAIRS))" REPORT_DIR=$(ECO1_REPORTS) \
	    $(OPENROAD_RUN) flow/eco1_repair.tcl 2>&1 | tee $(LOG_DIR)/eco1_plan_$$round.log; \
	  if grep -q "^eco1 repair: round $$round, none needed" $(LOG_DIR)/eco1_plan_$$round.log; then \
	    cp $$db $@; exit 0; \
	  fi; \
	  if grep -q "^pair " $(ECO1_REPORTS)/repair_plan_$$round.txt; then \
	    sed -n 's/^pair //p' $(ECO1_REPORTS)/repair_plan_$$round.txt >> $(ECO1_PAIRS); session_due=1; continue; \
	  fi; \
	  ECO_STEP=apply ECO_ROUND=$$round ECO_IN_DB=$$db ECO_OUT_DB=$(STAGE_DIR)/eco1_round$$round.odb REPORT_DIR=$(ECO1_REPORTS) \
	    $(OPENROAD_RUN) flow/eco1_repair.tcl 2>&1 | tee $(LOG_DIR)/eco1_repair_$$round.log; \
	  db=$(STAGE_DIR)/eco1_round$$round.odb; \
	done; echo "eco1: repairs not settled after 3 rounds"; exit 1
endif

.PHONY: floorplan scan tapcell pdn global-place add-spares fanout-trees place stitch cts post-cts global-route detail-route extract eco finish ci-flow
floorplan: $(STAGE_DIR)/floorplan.odb
scan: $(STAGE_DIR)/scan.odb
tapcell: $(STAGE_DIR)/tapcell.odb
pdn: $(STAGE_DIR)/pdn.odb
global-place: $(STAGE_DIR)/global_place.odb
add-spares: $(STAGE_DIR)/spares.odb
fanout-trees: $(STAGE_DIR)/fanout_trees.odb
place: $(STAGE_DIR)/detail_place.odb
stitch: $(STAGE_DIR)/stitch.odb
cts: $(STAGE_DIR)/cts.odb
post-cts: $(STAGE_DIR)/post_cts.odb
global-route: $(STAGE_DIR)/global_route.odb
detail-route: $(STAGE_DIR)/detail_route.odb
eco: $(STAGE_DIR)/eco.odb
finish: $(STAGE_DIR)/finish.odb
ci-flow: $(STAGE_DIR)/global_place.odb

# HAND-OFF VIEWS
# Timing models and SPEF are written one corner a session. The slow session
# also writes the corner-free views: abstract, netlists, SDC and DEF.
VIEW_DIR = $(FLOW_WORK)/views
VIEW_INPUTS = $(STAGE_DIR)/finish.odb flow/views.tcl $(COMMON)
SLOW_VIEWS = $(VIEW_DIR)/$(DESIGN_NAME)_slow.lib $(VIEW_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_DIR)/$(DESIGN_NAME).lef \
  $(VIEW_DIR)/$(DESIGN_NAME).v $(VIEW_DIR)/$(DESIGN_NAME).sdc $(VIEW_DIR)/$(DESIGN_NAME).def
FAST_VIEWS = $(VIEW_DIR)/$(DESIGN_NAME)_fast.lib $(VIEW_DIR)/$(DESIGN_NAME)_fast.spef

# The antenna figures go into the abstract from Python, because odb's Tcl
# interface cannot return a pin's antenna areas. The script reads the
# finished database from disk, so its wire areas keep the router's patches,
# which the view session's extraction drops.
OPENROAD_PYTHON = $(OPENROAD) -no_init -no_splash -exit -python

$(SLOW_VIEWS) &: $(VIEW_INPUTS) flow/abstract_antenna.py
	VIEW_CORNER=slow VIEW_DIR=$(VIEW_DIR) REPORT_DIR=$(FLOW_WORK)/reports/views $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_slow.log
	$(OPENROAD_PYTHON) flow/abstract_antenna.py --database $(STAGE_DIR)/finish.odb --lef $(VIEW_DIR)/$(DESIGN_NAME).lef \
	  2>&1 | tee $(LOG_DIR)/abstract_antenna.log

$(FAST_VIEWS) &: $(VIEW_INPUTS)
	VIEW_CORNER=fast VIEW_DIR=$(VIEW_DIR) REPORT_DIR=$(FLOW_WORK)/reports/views $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_fast.log

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the
# technology file is generated there.
PYTHON_EXE ?= python3
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(VIEW_DIR)/$(DESIGN_NAME).def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(VIEW_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(VIEW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(VIEW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log

$(FLOW_WORK)/final.odb: $(STAGE_DIR)/finish.odb
	cp $< $@

$(FLOW_WORK)/final.gds: $(VIEW_DIR)/$(DESIGN_NAME).gds
	cp $< $@

$(FLOW_WORK)/final.v: $(VIEW_DIR)/$(DESIGN_NAME).v
	cp $< $@

# PICTURES
PICTURE_DIR = $(FLOW_WORK)/pictures

.PHONY: pictures
pictures: $(STAGE_DIR)/finish.odb $(VIEW_DIR)/$(DESIGN_NAME).def
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(STAGE_DIR)/finish.odb PICTURE_LIST=$(PICTURE_DIR)/instances.txt $(OPENROAD_RUN) scripts/dump_instances.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/instances.txt $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/density.png
	$(PYTHON_EXE) scripts/congestion_picture.py $(VIEW_DIR)/$(DESIGN_NAME).def $(PICTURE_DIR)/congestion.png
	PICTURE_DB=$(STAGE_DIR)/finish.odb PICTURE_LIST=$(PICTURE_DIR)/clock_tree.txt $(OPENROAD_RUN) scripts/dump_clock_tree.tcl
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(PICTURE_DIR)/clock_tree.txt $(PICTURE_DIR)/clock_tree.png

# CELL COUNTS
# COUNT_DB and HOLD_DB may name another stage's or build's database.
COUNT_DB ?= $(STAGE_DIR)/finish.odb
HOLD_DB ?= $(STAGE_DIR)/finish.odb

# Power of a stage database on placement estimates, with the workload
# activity of this level's last sign-off run: for judging the clock tree
# before routing (runs/clock_power.rst). Not sign-off's figure.
# The database is not made here: name one that is built.
POWER_DB ?= $(STAGE_DIR)/post_cts.odb
.PHONY: stage-power
stage-power:
	@mkdir -p $(FLOW_WORK)/reports
	@POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl POWER_PORTS=$(SIGNOFF_OUT)/power/ports.sdc \
	  POWER_LIBS="$(TYP_LIB_FILES)" POWER_OUT=$(FLOW_WORK)/reports/stage_power.tsv \
	  $(OPENROAD) -no_init -threads 1 -exit < /dev/null scripts/stage_power.tcl > $(FLOW_WORK)/reports/stage_power.log 2>&1; \
	  status=$$?; grep "^stage power\|Error" $(FLOW_WORK)/reports/stage_power.log; \
	  test $$status -eq 0 && grep -q "^stage power" $(FLOW_WORK)/reports/stage_power.log

.PHONY: cell-counts cell-classes-rejects
cell-counts: $(COUNT_DB)
	@mkdir -p $(FLOW_WORK)/reports
	COUNT_DB=$(COUNT_DB) $(OPENROAD_RUN) scripts/cell_counts.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" \
	  | tee $(FLOW_WORK)/reports/cell_counts.rpt

# The classes of a few named cells, among them names that no rule takes.
cell-classes-rejects:
	$(OPENROAD) -no_init -threads 1 -exit tests/cases/cell_classes/classes.tcl < /dev/null

# HOLD BUFFERS BY CLASS
.PHONY: hold-classes
hold-classes: $(HOLD_DB)
	@mkdir -p $(FLOW_WORK)/reports
	HOLD_DB=$(HOLD_DB) $(OPENROAD_RUN) scripts/hold_classes.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" \
	  | tee $(FLOW_WORK)/reports/hold_classes.rpt

# THE TREE BUILDER'S BALANCING BUFFERS
.PHONY: delay-buffers
delay-buffers: $(STAGE_DIR)/finish.odb
	@mkdir -p $(FLOW_WORK)/reports
	DELAY_DB=$(STAGE_DIR)/finish.odb $(OPENROAD_RUN) scripts/delay_buffers.tcl | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" \
	  | tee $(FLOW_WORK)/reports/delay_buffers.rpt; test $${PIPESTATUS[0]} -eq 0

# WORST PATHS
# Excerpts of a sign-off run's own timing listings, the source of
# runs/final_paths.txt. PATHS_LABEL names the run in the file's header.
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_LABEL ?= the sign-off run in $(PATHS_SIGNOFF)

.PHONY: final-paths
final-paths:
	@mkdir -p $(FLOW_WORK)/reports
	python3 scripts/path_excerpts.py $(PATHS_SIGNOFF)/timing "$(PATHS_LABEL)" $(FLOW_WORK)/reports/final_paths.txt

.PHONY: views final
views: $(SLOW_VIEWS) $(FAST_VIEWS) $(VIEW_DIR)/$(DESIGN_NAME).gds
final: views $(FLOW_WORK)/final.odb $(FLOW_WORK)/final.gds $(FLOW_WORK)/final.v

# INTERFACE TIMING
# Worst slack by interface from the flow's own timing of a routed database,
# from sign-off's listing of the same layout, and from the hand-off models.
# INTERFACE_SIGNOFF= leaves sign-off's column out.
INTERFACE_DB ?= $(FLOW_WORK)/final.odb
INTERFACE_SIGNOFF ?= $(SIGNOFF_OUT)
INTERFACE_VIEWS ?= $(VIEW_DIR)
INTERFACE_DIR ?= $(FLOW_WORK)/reports/interfaces
# $(1) report folder, $(2) tool: the models are timed in sta, which links a
# netlist without a technology.
INTERFACE_RUN = REPORT_DIR=$(1) $(2) -no_init -no_splash -threads $(THREADS) -exit scripts/interface_timing.tcl < /dev/null
INTERFACE_CASES = tests/cases/interface_timing

.PHONY: interface-timing interface-timing-rejects
interface-timing:
	INTERFACE_STEP=design INTERFACE_DB=$(INTERFACE_DB) INTERFACE_SIGNOFF=$(INTERFACE_SIGNOFF) $(call INTERFACE_RUN,$(INTERFACE_DIR),$(OPENROAD))
	for corner in $(CORNERS); do \
	  INTERFACE_STEP=model INTERFACE_CORNER=$$corner INTERFACE_MODEL=$(INTERFACE_VIEWS)/$(DESIGN_NAME)_$$corner.lib $(call INTERFACE_RUN,$(INTERFACE_DIR),sta); \
	done
	INTERFACE_STEP=print $(call INTERFACE_RUN,$(INTERFACE_DIR),sta) | tee $(INTERFACE_DIR)/interfaces.txt

# Each bad input must be refused: a model that lacks res_valid, a port of
# the case's design, a table without the flow's figures, and a sign-off
# folder without timing listings.
INTERFACE_REJECTS = $(INTERFACE_DIR)/rejects
interface-timing-rejects:
	@mkdir -p $(INTERFACE_REJECTS)
	@if INTERFACE_STEP=model INTERFACE_CORNER=slow INTERFACE_TABLE=$(INTERFACE_CASES)/interfaces.tsv \
	  INTERFACE_MODEL=$(INTERFACE_CASES)/missing_port.lib $(call INTERFACE_RUN,$(INTERFACE_REJECTS),sta) > $(INTERFACE_REJECTS)/model.log 2>&1; then \
	  echo "interface_timing passed $(INTERFACE_CASES)/missing_port.lib"; exit 1; fi
	grep "FAIL $(INTERFACE_CASES)/missing_port.lib: 1 ports of the design missing (res_valid)" $(INTERFACE_REJECTS)/model.log
	@if INTERFACE_STEP=print INTERFACE_TABLE=$(INTERFACE_CASES)/interfaces.tsv \
	  $(call INTERFACE_RUN,$(INTERFACE_REJECTS),sta) > $(INTERFACE_REJECTS)/print.log 2>&1; then \
	  echo "interface_timing printed $(INTERFACE_CASES)/interfaces.tsv"; exit 1; fi
	grep "FAIL no setup path of input ports at the slow corner in the flow's timing" $(INTERFACE_REJECTS)/print.log
	@if INTERFACE_STEP=design INTERFACE_DB=$(INTERFACE_CASES)/interfaces.tsv INTERFACE_SIGNOFF=$(INTERFACE_CASES) \
	  $(call INTERFACE_RUN,$(INTERFACE_REJECTS),$(OPENROAD)) > $(INTERFACE_REJECTS)/design.log 2>&1; then \
	  echo "interface_timing read $(INTERFACE_CASES) as a sign-off folder"; exit 1; fi
	grep "FAIL sign-off: expected one func/slow_\* listing under $(INTERFACE_CASES)/timing, found 0" $(INTERFACE_REJECTS)/design.log
	@echo "interface_timing rejects its three bad inputs"

# CHECKS
CHECK_FLOORPLAN = FLOORPLAN_DB=$(1) PLACED_DB=$(2) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The chains are checked with CHECK_CHAINS=1, on a stitched database:
# make check-floorplan PLACED_DB=$(BASE_STAGE_DIR)/stitch.odb CHECK_CHAINS=1
PLACED_DB ?= $(BASE_STAGE_DIR)/detail_place.odb

.PHONY: check-floorplan check-floorplan-rejects
check-floorplan: $(BASE_STAGE_DIR)/floorplan.odb $(PLACED_DB)
	$(call CHECK_FLOORPLAN,$(BASE_STAGE_DIR)/floorplan.odb,$(PLACED_DB))

# Each bad input must be rejected, and for the reasons that it was made for.
# The three cases hold no spare cells, so their spare lines are skipped.
BAD_FLOORPLAN = tests/cases/floorplan/mirrored_macro.def
BAD_CHAINS = tests/cases/floorplan/broken_chains.def
BAD_ROUTING = tests/cases/floorplan/top_metal_route.def
CHECK_FLOORPLAN_CASE = SKIP_SPARES="$(1) was made for other faults and holds no spare cells" $(call CHECK_FLOORPLAN,$(1),$(1))
check-floorplan-rejects: $(BASE_STAGE_DIR)/floorplan.odb $(BASE_STAGE_DIR)/global_place.odb $(BASE_STAGE_DIR)/detail_place.odb
	@mkdir -p $(FLOW_WORK)/checks $(LAYOUT_CHECKS) $(SPARE_CHECKS)
	@if $(call CHECK_FLOORPLAN_CASE,$(BAD_FLOORPLAN)) > $(FLOW_WORK)/checks/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed $(BAD_FLOORPLAN)"; exit 1; fi
	grep "FAIL orientation u_cost0" $(FLOW_WORK)/checks/bad_floorplan.log
	grep "FAIL pin side spec_valid" $(FLOW_WORK)/checks/bad_floorplan.log
	@echo "check_floorplan rejects $(BAD_FLOORPLAN)"
	@if CHECK_CHAINS=1 $(call CHECK_FLOORPLAN_CASE,$(BAD_CHAINS)) > $(LAYOUT_CHECKS)/bad_chains.log 2>&1; then \
	  echo "check_floorplan passed $(BAD_CHAINS)"; exit 1; fi
	grep "PASS scan chain 0: 3 flops, 0 lockup latches, 1 buffers" $(LAYOUT_CHECKS)/bad_chains.log
	grep "PASS scan chain 1: 2 flops, 1 lockup latches" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan chain 2: passes through u_chain2_gate" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan chain 3: first flop u_regs/u_request_sync.first_stage.* is a synchronizer first stage" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan chain 4: 2 lockup latches" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan chain 6: last flop u_bridge.u_acknowledge_sync.first_stage.* is a synchronizer first stage" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan chain 7: starts at scan_in\[0\]" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan chain lengths 2 to 5 flops" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan flops on no chain: 3" $(LAYOUT_CHECKS)/bad_chains.log
	grep "FAIL scan flops on more than one chain: 1, first u_chain0_a" $(LAYOUT_CHECKS)/bad_chains.log
	@echo "check_floorplan rejects $(BAD_CHAINS)"
	@if $(call CHECK_FLOORPLAN_CASE,$(BAD_ROUTING)) > $(LAYOUT_CHECKS)/bad_routing.log 2>&1; then \
	  echo "check_floorplan passed $(BAD_ROUTING)"; exit 1; fi
	grep "FAIL no signal wire above Metal5 .* first through_top on TopMetal1" $(LAYOUT_CHECKS)/bad_routing.log
	@echo "check_floorplan rejects $(BAD_ROUTING)"
	@if $(call CHECK_FLOORPLAN,$(BASE_STAGE_DIR)/floorplan.odb,$(BASE_STAGE_DIR)/global_place.odb) > $(SPARE_CHECKS)/no_spares.log 2>&1; then \
	  echo "check_floorplan passed $(BASE_STAGE_DIR)/global_place.odb"; exit 1; fi
	grep "FAIL spare plan: no spare_plan property in $(BASE_STAGE_DIR)/global_place.odb" $(SPARE_CHECKS)/no_spares.log
	@echo "check_floorplan rejects $(BASE_STAGE_DIR)/global_place.odb, placed without spares"
	$(call SPARE_FAULTS_RUN,$(BASE_STAGE_DIR)/detail_place.odb,$(SPARE_CHECKS)/moved_groups.odb,position missing near) \
	  > $(SPARE_CHECKS)/moved_groups_made.log 2>&1
	@if $(call CHECK_FLOORPLAN,$(BASE_STAGE_DIR)/floorplan.odb,$(SPARE_CHECKS)/moved_groups.odb) > $(SPARE_CHECKS)/moved_groups.log 2>&1; then \
	  echo "check_floorplan passed $(SPARE_CHECKS)/moved_groups.odb"; exit 1; fi
	groups=$$(sed -n 's/^spare plan: \([0-9]*\) groups.*/\1/p' $(SPARE_CHECKS)/moved_groups.log); test -n "$$groups"; \
	  grep "FAIL spare groups placed: $$((groups - 1)) of $$groups$$" $(SPARE_CHECKS)/moved_groups.log
	grep "FAIL spare group $(call SPARE_FAULT_NAME,moved_groups,missing) missing $(call SPARE_FAULT_NOTE,moved_groups,missing)" \
	  $(SPARE_CHECKS)/moved_groups.log
	grep "FAIL spare group $(call SPARE_FAULT_NAME,moved_groups,position): a cell .* um from its point $(call SPARE_FAULT_NOTE,moved_groups,position)" \
	  $(SPARE_CHECKS)/moved_groups.log
	grep "FAIL spare cells within 40 um of their points, largest .* ($(call SPARE_FAULT_NAME,moved_groups,position)_" \
	  $(SPARE_CHECKS)/moved_groups.log
	grep "FAIL datapath points 80 um or more from every control point" $(SPARE_CHECKS)/moved_groups.log
	grep "^  near: $(call SPARE_FAULT_NAME,moved_groups,near) at " $(SPARE_CHECKS)/moved_groups.log
	@echo "check_floorplan rejects $(SPARE_CHECKS)/moved_groups.odb"

# SPARE CELLS
# The spare check reads the finished database, or an ECO's with SPARES_DB.
SPARES_DB ?= $(FLOW_WORK)/final.odb
SPARE_CHECKS = $(LEVEL_DIR)/spare_checks
CHECK_SPARES = SPARES_DB=$(1) $(OPENROAD_RUN) scripts/check_spares.tcl
# $(1) database, $(2) edited copy, $(3) faults (scripts/spare_faults.tcl)
SPARE_FAULTS_RUN = SPARE_FAULT_DB=$(1) SPARE_FAULT_OUT=$(2) SPARE_FAULTS="$(3)" $(OPENROAD_RUN) scripts/spare_faults.tcl
# The fault script picks its targets from the plan and logs each as
# "spare_faults: fault target note". $(1) copy, $(2) fault
SPARE_FAULT_NAME = $$(sed -n 's/^spare_faults: $(2) \([^ ]*\).*/\1/p' $(SPARE_CHECKS)/$(1)_made.log)
SPARE_FAULT_NOTE = $$(sed -n 's/^spare_faults: $(2) [^ ]* //p' $(SPARE_CHECKS)/$(1)_made.log)

.PHONY: check-spares check-spares-rejects
check-spares: $(SPARES_DB)
	@mkdir -p $(SPARE_CHECKS)
	$(call CHECK_SPARES,$(SPARES_DB)) 2>&1 | tee $(SPARE_CHECKS)/check_spares.log

# The faults of scripts/spare_faults.tcl are made in copies of a database
# with the clock tree and the chains, so this target needs a built flow and
# runs in make signoff, not in CI. The database itself must pass. A copy
# with three spares of a group wired as an ECO would wire them must pass
# too, and list three more spares as used. The missing plan and the thinned
# groups each have a copy of their own, and the other faults share one.
SPARE_FAULTS = clock enable port_enable reset_tied reset_trunk chain held position master tie open touch contents missing \
  near blocked off_lattice stray uncovered obstruction
check-spares-rejects: $(SPARES_DB)
	@mkdir -p $(SPARE_CHECKS)
	$(call CHECK_SPARES,$(SPARES_DB)) > $(SPARE_CHECKS)/start.log 2>&1 || { grep "FAIL" $(SPARE_CHECKS)/start.log; \
	  echo "check_spares fails $(SPARES_DB) itself"; exit 1; }
	$(call SPARE_FAULTS_RUN,$(SPARES_DB),$(SPARE_CHECKS)/used.odb,use) > $(SPARE_CHECKS)/used_made.log 2>&1
	@if ! $(call CHECK_SPARES,$(SPARE_CHECKS)/used.odb) > $(SPARE_CHECKS)/used.log 2>&1; then \
	  grep "FAIL" $(SPARE_CHECKS)/used.log; echo "check_spares failed $(SPARE_CHECKS)/used.odb"; exit 1; fi
	start=$$(sed -n 's/^spare cells used: //p' $(SPARE_CHECKS)/start.log); test -n "$$start"; \
	  grep "spare cells used: $$((start + 3))$$" $(SPARE_CHECKS)/used.log
	grep "used: $(call SPARE_FAULT_NAME,used,use)_nand2_0 (Y drives spare_eco_second, A on spare_eco_first, B on spare_eco_first)" \
	  $(SPARE_CHECKS)/used.log
	@echo "check_spares accepts $(SPARE_CHECKS)/used.odb"
	$(call SPARE_FAULTS_RUN,$(SPARES_DB),$(SPARE_CHECKS)/no_plan.odb,plan) > $(SPARE_CHECKS)/no_plan_made.log 2>&1
	@if $(call CHECK_SPARES,$(SPARE_CHECKS)/no_plan.odb) > $(SPARE_CHECKS)/no_plan.log 2>&1; then \
	  echo "check_spares passed $(SPARE_CHECKS)/no_plan.odb"; exit 1; fi
	grep "FAIL spare plan: no spare_plan property in $(SPARE_CHECKS)/no_plan.odb" $(SPARE_CHECKS)/no_plan.log
	@echo "check_spares rejects $(SPARE_CHECKS)/no_plan.odb"
	$(call SPARE_FAULTS_RUN,$(SPARES_DB),$(SPARE_CHECKS)/thin.odb,thin) > $(SPARE_CHECKS)/thin_made.log 2>&1
	@if $(call CHECK_SPARES,$(SPARE_CHECKS)/thin.odb) > $(SPARE_CHECKS)/thin.log 2>&1; then \
	  echo "check_spares passed $(SPARE_CHECKS)/thin.odb"; exit 1; fi
	grep "FAIL spare cells [0-9.]*% of placed cells" $(SPARE_CHECKS)/thin.log
	@echo "check_spares rejects $(SPARE_CHECKS)/thin.odb"
	$(call SPARE_FAULTS_RUN,$(SPARES_DB),$(SPARE_CHECKS)/faults.odb,$(SPARE_FAULTS)) > $(SPARE_CHECKS)/faults_made.log 2>&1
	@if $(call CHECK_SPARES,$(SPARE_CHECKS)/faults.odb) > $(SPARE_CHECKS)/faults.log 2>&1; then \
	  echo "check_spares passed $(SPARE_CHECKS)/faults.odb"; exit 1; fi
	groups=$$(sed -n 's/^spare plan: \([0-9]*\) groups.*/\1/p' $(SPARE_CHECKS)/faults.log); test -n "$$groups"; \
	  flops=$$((groups - 1)); \
	  grep "FAIL spare flops on the ungated clk tree: $$((flops - 1)) of $$flops, first $(call SPARE_FAULT_NAME,faults,clock): CLK open" \
	    $(SPARE_CHECKS)/faults.log; \
	  grep "FAIL spare flops on a scan chain: $$((flops - 1)) of $$flops, first $(call SPARE_FAULT_NAME,faults,chain)$$" $(SPARE_CHECKS)/faults.log
	grep "FAIL spare flops with SCE on a net of the scan_en tree below the port" $(SPARE_CHECKS)/faults.log
	grep "$(call SPARE_FAULT_NAME,faults,enable): SCE open" $(SPARE_CHECKS)/faults.log
	grep "$(call SPARE_FAULT_NAME,faults,port_enable): SCE on the scan_en port's own net" $(SPARE_CHECKS)/faults.log
	grep "FAIL spare flops with SCE on a scan_en tree leaf and RESET_B on a core reset tree leaf" $(SPARE_CHECKS)/faults.log
	grep "$(call SPARE_FAULT_NAME,faults,reset_tied): RESET_B on reset_high_spare_[0-9]*, driven through reset_tie_spare_[0-9]* (sg13g2_tiehi), not a tree buffer" \
	  $(SPARE_CHECKS)/faults.log
	grep "$(call SPARE_FAULT_NAME,faults,reset_trunk): RESET_B on core_rst_n, which drives buffer " $(SPARE_CHECKS)/faults.log
	grep "FAIL spare flops free for the tree builder: 1 dont_touch, first $(call SPARE_FAULT_NAME,faults,held)$$" $(SPARE_CHECKS)/faults.log
	grep "FAIL spare cells within 40 um of their group's point: 16 beyond, largest .* ($(call SPARE_FAULT_NAME,faults,position)_" \
	  $(SPARE_CHECKS)/faults.log
	grep "FAIL $(call SPARE_FAULT_NAME,faults,master) is sg13g2_inv_1, not sg13g2_inv_2" $(SPARE_CHECKS)/faults.log
	net=$(call SPARE_FAULT_NOTE,faults,tie); net=$${net#on }; test -n "$$net"; \
	  grep "FAIL spare tie nets on their own tie cells, dont_touch, at most 8 loads (largest 9)" $(SPARE_CHECKS)/faults.log; \
	  grep "$$net has 9 loads" $(SPARE_CHECKS)/faults.log; \
	  grep "$(call SPARE_FAULT_NAME,faults,tie) A on $$net, another group's tie" $(SPARE_CHECKS)/faults.log
	grep "$(call SPARE_FAULT_NAME,faults,open) B open" $(SPARE_CHECKS)/faults.log
	grep "FAIL unused spare logic, delay, diode and tie cells dont_touch: 1 not, first $(call SPARE_FAULT_NAME,faults,touch)$$" \
	  $(SPARE_CHECKS)/faults.log
	grep "FAIL $(call SPARE_FAULT_NAME,faults,contents)_nand2_3 missing (control group)" $(SPARE_CHECKS)/faults.log
	grep "FAIL spare cells outside a planned group: 1, first $(call SPARE_FAULT_NAME,faults,contents)_xor2 (sg13g2_xor2_1)" \
	  $(SPARE_CHECKS)/faults.log
	grep "FAIL $(call SPARE_FAULT_NAME,faults,missing) missing, a datapath group $(call SPARE_FAULT_NOTE,faults,missing)" \
	  $(SPARE_CHECKS)/faults.log
	grep "^FAIL spare cells [0-9]* of [0-9]*, tie cells" $(SPARE_CHECKS)/faults.log
	grep "FAIL datapath points 80 um or more from every control point" $(SPARE_CHECKS)/faults.log
	grep "^  near: $(call SPARE_FAULT_NAME,faults,near) at " $(SPARE_CHECKS)/faults.log
	grep "FAIL free 150 um lattice points away from control points with a datapath group" $(SPARE_CHECKS)/faults.log
	grep "FAIL datapath points on the 150 um lattice" $(SPARE_CHECKS)/faults.log
	grep "^  point: $(call SPARE_FAULT_NAME,faults,blocked) at [0-9.]*, [0-9.]* um within " $(SPARE_CHECKS)/faults.log
	grep "FAIL control points on the 80 um lattice" $(SPARE_CHECKS)/faults.log
	grep "^  point: $(call SPARE_FAULT_NAME,faults,off_lattice) at [0-9.]*, [0-9.]* um off the lattice" $(SPARE_CHECKS)/faults.log
	grep "FAIL control groups whose cell holds three control registers" $(SPARE_CHECKS)/faults.log
	grep "^  unneeded: $(call SPARE_FAULT_NAME,faults,stray) in cell [0-9]*,[0-9]*, 0 control registers in reach" \
	  $(SPARE_CHECKS)/faults.log
	grep "FAIL 80 um cells with three control registers 10 um clear of their edges, each with a control group" \
	  $(SPARE_CHECKS)/faults.log
	grep "^  uncovered: $(call SPARE_FAULT_NOTE,faults,uncovered)," $(SPARE_CHECKS)/faults.log
	grep "FAIL obstructions left in the database: 1, first $(call SPARE_FAULT_NOTE,faults,obstruction)" $(SPARE_CHECKS)/faults.log
	@echo "check_spares rejects $(SPARE_CHECKS)/faults.odb"
	$(call SPARE_FAULTS_RUN,$(SPARES_DB),$(SPARE_CHECKS)/metal4.odb,metal4) > $(SPARE_CHECKS)/metal4_made.log 2>&1
	@if $(call CHECK_SPARES,$(SPARE_CHECKS)/metal4.odb) > $(SPARE_CHECKS)/metal4.log 2>&1; then \
	  echo "check_spares passed $(SPARE_CHECKS)/metal4.odb"; exit 1; fi
	grep "FAIL spare nets above Metal3: 1 of [0-9]*, first $(call SPARE_FAULT_NAME,metal4,metal4) (Metal4)$$" $(SPARE_CHECKS)/metal4.log
	test $$(grep -c "^FAIL" $(SPARE_CHECKS)/metal4.log) = 1
	@echo "check_spares rejects $(SPARE_CHECKS)/metal4.odb"

# LAYOUT CHECKS
LAYOUT_CHECKS = $(LEVEL_DIR)/clock_checks
LAYOUT_CHECK_RUN = STAGE_DIR=$(LAYOUT_CHECKS) $(OPENROAD) -no_init -threads 4 -exit < /dev/null
CLOCK_TREE_DB ?= $(BASE_STAGE_DIR)/cts.odb
GATING_DB ?= $(BASE_STAGE_DIR)/detail_place.odb

# $(1) database, $(2) report folder, $(3) corner
CLOCK_TREE = REPORT_DIR=$(LAYOUT_CHECKS)/$(2) CLOCK_TREE_DB=$(1) CLOCK_TREE_CORNER=$(3) \
  CLOCK_TREE_REPORT=$(LAYOUT_CHECKS)/$(2)/clock_tree_$(3).rpt CLOCK_TREE_ARRIVALS=$(LAYOUT_CHECKS)/$(2)/arrivals_$(3).txt \
  $(LAYOUT_CHECK_RUN) scripts/clock_tree.tcl
CLOCK_GATING = REPORT_DIR=$(LAYOUT_CHECKS) GATING_DB=$(1) $(LAYOUT_CHECK_RUN) scripts/clock_gating.tcl

.PHONY: clock-tree clock-tree-rejects clock-gating clock-gating-rejects

# Both corners run even when the first one fails.
clock-tree: $(CLOCK_TREE_DB)
	@mkdir -p $(LAYOUT_CHECKS)/clock_tree
	@status=0; for corner in slow fast; do \
	  $(call CLOCK_TREE,$(CLOCK_TREE_DB),clock_tree,$$corner) 2>&1 | tee $(LAYOUT_CHECKS)/clock_tree_$$corner.log || status=1; \
	done; exit $$status

# Before the tree, clk reaches every sink over one unbuffered net.
clock-tree-rejects: $(BASE_STAGE_DIR)/detail_place.odb
	@mkdir -p $(LAYOUT_CHECKS)/no_tree
	@for corner in slow fast; do \
	  if $(call CLOCK_TREE,$<,no_tree,$$corner) > $(LAYOUT_CHECKS)/no_tree_$$corner.log 2>&1; then \
	    echo "clock_tree passed $< at the $$corner corner"; exit 1; fi; \
	done
	grep "FAIL clock tree on clk: 0 buffers" $(LAYOUT_CHECKS)/no_tree_slow.log
	grep "FAIL insertion delay clk" $(LAYOUT_CHECKS)/no_tree_slow.log
	grep "FAIL skew clk" $(LAYOUT_CHECKS)/no_tree_slow.log
	grep "FAIL clk port registers within the arrival window 2.1 to 2.7 ns" $(LAYOUT_CHECKS)/no_tree_slow.log
	grep "FAIL clk port registers within the arrival window 0.9 to 1.3 ns" $(LAYOUT_CHECKS)/no_tree_fast.log
	@echo "clock_tree rejects $<"

# Where the tree's late sinks hang, by branch, at both corners of the
# level's finished database with its hand-off parasitics (a diagnostic:
# scripts/clock_paths.tcl passes or fails nothing).
CLOCK_PATHS_DIR = $(LAYOUT_CHECKS)/clock_paths
.PHONY: clock-paths
clock-paths: $(FLOW_WORK)/final.odb $(VIEW_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_DIR)/$(DESIGN_NAME)_fast.spef
	@mkdir -p $(CLOCK_PATHS_DIR)
	@for corner in slow fast; do \
	  REPORT_DIR=$(CLOCK_PATHS_DIR) CLOCK_PATHS_DB=$(FLOW_WORK)/final.odb CLOCK_PATHS_CORNER=$$corner \
	    CLOCK_PATHS_SPEF=$(VIEW_DIR)/$(DESIGN_NAME)_$$corner.spef CLOCK_PATHS_REPORT=$(CLOCK_PATHS_DIR)/clock_paths_$$corner.rpt \
	    CLOCK_PATHS_SINKS=$(CLOCK_PATHS_DIR)/sinks_$$corner.txt \
	    $(LAYOUT_CHECK_RUN) scripts/clock_paths.tcl > $(CLOCK_PATHS_DIR)/clock_paths_$$corner.log 2>&1 || exit 1; \
	done
	@cat $(CLOCK_PATHS_DIR)/clock_paths_slow.rpt

# PLANNED FANOUT TREES
# The scan_en and core reset trees of a finished database against the
# record that flow/fanout_trees.tcl wrote, timed on the finish stage's
# extraction. At the eco1 level the ECO's database is timed on its hand-off
# SPEF, and a spare flop may leave its leaf or a new load join one.
FANOUT_RECORD ?= $(BASE_WORK)/reports/fanout_trees/trees.txt
FANOUT_CHECKS = $(LEVEL_DIR)/fanout_checks
ifeq ($(LEVEL),base)
FANOUT_DB ?= $(STAGE_DIR)/finish.odb
FANOUT_SPEF ?= $(FLOW_WORK)/reports/finish/finish
FANOUT_SPEF_FILES =
FANOUT_ECO = 0
else
FANOUT_DB ?= $(FLOW_WORK)/final.odb
FANOUT_SPEF ?= $(VIEW_DIR)/$(DESIGN_NAME)
FANOUT_SPEF_FILES = $(VIEW_DIR)/$(DESIGN_NAME)_slow.spef $(VIEW_DIR)/$(DESIGN_NAME)_fast.spef
FANOUT_ECO = 1
endif
# $(1) database, $(2) record, $(3) report, $(4) parasitics prefix
FANOUT_RUN = FANOUT_DB=$(1) FANOUT_RECORD=$(2) FANOUT_REPORT=$(3) FANOUT_SPEF=$(4) FANOUT_ECO=$(FANOUT_ECO) \
  REPORT_DIR=$(FANOUT_CHECKS) STAGE_DIR=$(FANOUT_CHECKS) $(OPENROAD) -no_init -threads 4 -exit < /dev/null scripts/fanout_tree.tcl

.PHONY: fanout-tree fanout-tree-rejects
fanout-tree: $(FANOUT_DB) $(FANOUT_SPEF_FILES)
	@mkdir -p $(FANOUT_CHECKS)
	@$(call FANOUT_RUN,$(FANOUT_DB),$(FANOUT_RECORD),$(FANOUT_CHECKS)/fanout_tree.rpt,$(FANOUT_SPEF)) \
	  > $(FANOUT_CHECKS)/fanout_tree.log 2>&1; status=$$?; \
	  grep "^PASS\|^FAIL\|^  \|^note\|levels of buffers\|slack\|Error\|fanout_tree:" $(FANOUT_CHECKS)/fanout_tree.log; exit $$status

# A copy of the database with a leaf buffer made buf_2 and a leaf net split
# by a new buffer (tests/cases/fanout_tree/faults.tcl), a record with a line
# that cannot be read, and a parasitics prefix with no files: each must fail
# with its own message.
FANOUT_CASES = tests/cases/fanout_tree
fanout-tree-rejects: $(FANOUT_DB) $(FANOUT_SPEF_FILES)
	@mkdir -p $(FANOUT_CHECKS)
	FANOUT_FAULT_DB=$(FANOUT_DB) FANOUT_FAULT_OUT=$(FANOUT_CHECKS)/faults.odb FANOUT_RECORD=$(FANOUT_RECORD) \
	  $(OPENROAD) -no_init -threads 1 -exit < /dev/null $(FANOUT_CASES)/faults.tcl > $(FANOUT_CHECKS)/faults_made.log 2>&1
	@if $(call FANOUT_RUN,$(FANOUT_CHECKS)/faults.odb,$(FANOUT_RECORD),$(FANOUT_CHECKS)/faults.rpt,$(FANOUT_SPEF)) \
	  > $(FANOUT_CHECKS)/faults.log 2>&1; then echo "fanout_tree passed $(FANOUT_CHECKS)/faults.odb"; exit 1; fi
	weak=$$(sed -n 's/^fanout_faults: weak //p' $(FANOUT_CHECKS)/faults_made.log); test -n "$$weak"; \
	  grep "FAIL tree buffers sg13g2_buf_1 or buf_2: 1, first $$weak (sg13g2_buf_2) at level " $(FANOUT_CHECKS)/faults.log
	weak=$$(sed -n 's/^fanout_faults: weak //p' $(FANOUT_CHECKS)/faults_made.log); \
	  split=$$(sed -n 's/^fanout_faults: split //p' $(FANOUT_CHECKS)/faults_made.log); test -n "$$split"; \
	  grep "FAIL tree nets as recorded: 3 differ, first .* driven by $$weak/X (sg13g2_buf_2), recorded $$weak/X " \
	    $(FANOUT_CHECKS)/faults.log; \
	  grep "^  differs: $$split loads [0-9]*, recorded [0-9]*, 3 missing, first .*, 1 new, first fanout_fault_split/A$$" \
	    $(FANOUT_CHECKS)/faults.log; \
	  grep "^  differs: fanout_fault_split_net at level [0-9] not in the record$$" $(FANOUT_CHECKS)/faults.log
	grep "fanout_tree: 2 checks failed" $(FANOUT_CHECKS)/faults.log
	@echo "fanout_tree rejects $(FANOUT_CHECKS)/faults.odb"
	@if $(call FANOUT_RUN,$(FANOUT_DB),$(FANOUT_CASES)/unparsed_record.txt,$(FANOUT_CHECKS)/unparsed.rpt,$(FANOUT_SPEF)) \
	  > $(FANOUT_CHECKS)/unparsed.log 2>&1; then echo "fanout_tree passed $(FANOUT_CASES)/unparsed_record.txt"; exit 1; fi
	grep "fanout_tree: record line 3 unparsed: \"net scan_en_tree 2 scan_en_tree_net_L2_0\"" $(FANOUT_CHECKS)/unparsed.log
	@echo "fanout_tree rejects $(FANOUT_CASES)/unparsed_record.txt"
	@if $(call FANOUT_RUN,$(FANOUT_DB),$(FANOUT_RECORD),$(FANOUT_CHECKS)/no_spef.rpt,$(FANOUT_CHECKS)/no_such) \
	  > $(FANOUT_CHECKS)/no_spef.log 2>&1; then echo "fanout_tree passed without parasitics"; exit 1; fi
	grep "fanout_tree: $(FANOUT_CHECKS)/no_such_slow.spef does not exist" $(FANOUT_CHECKS)/no_spef.log
	@echo "fanout_tree rejects a missing extraction"

clock-gating: $(GATING_DB)
	@mkdir -p $(LAYOUT_CHECKS)
	$(call CLOCK_GATING,$(GATING_DB)) 2>&1 | tee $(LAYOUT_CHECKS)/clock_gating.log

# Three of the four flops take clk straight from the port.
BAD_GATING = tests/cases/clock_gating/ungated_flops.def
clock-gating-rejects:
	@mkdir -p $(LAYOUT_CHECKS)
	@if $(call CLOCK_GATING,$(BAD_GATING)) > $(LAYOUT_CHECKS)/bad_gating.log 2>&1; then \
	  echo "clock_gating passed $(BAD_GATING)"; exit 1; fi
	grep "flops 4, behind a clock gate 1 (25.0%" $(LAYOUT_CHECKS)/bad_gating.log
	grep "FAIL clock gating below target" $(LAYOUT_CHECKS)/bad_gating.log
	@echo "clock_gating rejects $(BAD_GATING)"

# The ECO's reader of OpenSTA's slew report (flow/routed_slew.tcl) on saved
# reports: it must read both pins of the good one, and fail on a line that it
# cannot read and on a count that differs from OpenSTA's.
SLEW_CASES = tests/cases/eco_slew
SLEW_PARSE = $(OPENROAD) -no_init -exit scripts/parse_slew_report.tcl < /dev/null
.PHONY: eco-slew-parse eco-slew-parse-rejects
eco-slew-parse:
	@mkdir -p $(LAYOUT_CHECKS)
	SLEW_REPORT=$(SLEW_CASES)/good.rpt SLEW_COUNT=2 $(SLEW_PARSE) > $(LAYOUT_CHECKS)/slew_parse.log 2>&1
	grep "slew violators: u_backptr/u_macro/A_MEN u_ridge/_09241_/Y$$" $(LAYOUT_CHECKS)/slew_parse.log

eco-slew-parse-rejects:
	@mkdir -p $(LAYOUT_CHECKS)
	@if SLEW_REPORT=$(SLEW_CASES)/unparsed.rpt SLEW_COUNT=2 $(SLEW_PARSE) > $(LAYOUT_CHECKS)/slew_unparsed.log 2>&1; then \
	  echo "slew report reader passed $(SLEW_CASES)/unparsed.rpt"; exit 1; fi
	grep "eco: unparsed slew line: u_ridge/_09241_/Y" $(LAYOUT_CHECKS)/slew_unparsed.log
	@if SLEW_REPORT=$(SLEW_CASES)/good.rpt SLEW_COUNT=3 $(SLEW_PARSE) > $(LAYOUT_CHECKS)/slew_count.log 2>&1; then \
	  echo "slew report reader passed a count of 3 for $(SLEW_CASES)/good.rpt"; exit 1; fi
	grep "eco: 2 slew violations parsed, 3 counted" $(LAYOUT_CHECKS)/slew_count.log
	@echo "slew report reader rejects both"

# The ECO 1 reader of OpenSTA's slew checks on one net (flow/eco_slew.tcl)
# on saved reports: it must read both pins of the good one, and fail on a
# row that it cannot read, on a pin that is not the net's and on a pin of
# the net without a row.
NET_SLEW_PARSE = $(OPENROAD) -no_init -exit scripts/parse_net_slew.tcl < /dev/null
NET_SLEW_PINS = u_regs/core_read_data[9]$$_SDFF_PN0_/D u_regs/_567_/Y
.PHONY: eco1-slew-parse eco1-slew-parse-rejects
eco1-slew-parse:
	@mkdir -p $(LAYOUT_CHECKS)
	SLEW_REPORT=$(SLEW_CASES)/net_good.rpt SLEW_PINS='$(NET_SLEW_PINS)' $(NET_SLEW_PARSE) > $(LAYOUT_CHECKS)/net_slew.log 2>&1
	grep "slew check: u_regs/_567_/Y 1.00 0.28 0.72$$" $(LAYOUT_CHECKS)/net_slew.log
	test $$(grep -c "^slew check: " $(LAYOUT_CHECKS)/net_slew.log) -eq 2

eco1-slew-parse-rejects:
	@mkdir -p $(LAYOUT_CHECKS)
	@if SLEW_REPORT=$(SLEW_CASES)/net_unparsed.rpt SLEW_PINS='$(NET_SLEW_PINS)' $(NET_SLEW_PARSE) \
	  > $(LAYOUT_CHECKS)/net_slew_unparsed.log 2>&1; then \
	  echo "net slew reader passed $(SLEW_CASES)/net_unparsed.rpt"; exit 1; fi
	grep "eco slew: unparsed line: u_regs/_567_/Y  *1.00  *1.04 (VIOLATED)" $(LAYOUT_CHECKS)/net_slew_unparsed.log
	@if SLEW_REPORT=$(SLEW_CASES)/net_good.rpt SLEW_PINS='u_regs/_567_/Y' $(NET_SLEW_PARSE) \
	  > $(LAYOUT_CHECKS)/net_slew_other.log 2>&1; then \
	  echo "net slew reader passed a pin of another net in $(SLEW_CASES)/net_good.rpt"; exit 1; fi
	grep "eco slew: u_regs/core_read_data\[9\]\$$_SDFF_PN0_/D is not a pin of the net" $(LAYOUT_CHECKS)/net_slew_other.log
	@if SLEW_REPORT=$(SLEW_CASES)/net_good.rpt SLEW_PINS='$(NET_SLEW_PINS) spare_08_mux2/A0' $(NET_SLEW_PARSE) \
	  > $(LAYOUT_CHECKS)/net_slew_missing.log 2>&1; then \
	  echo "net slew reader passed $(SLEW_CASES)/net_good.rpt without a row for spare_08_mux2/A0"; exit 1; fi
	grep "eco slew: no slew check for spare_08_mux2/A0" $(LAYOUT_CHECKS)/net_slew_missing.log
	@echo "net slew reader rejects all three"

# DATA SLEW
# Every data pin of a finished database within 90% of its transition limit
# on the database's own extraction (scripts/data_slew.tcl). The rejects
# target weakens the driver of the first data pin that it can take over the
# aim, and the check must name that pin. It also feeds the listing's reader
# a row without its slack, a pin name split from its row, and a row count
# other than the one asked for.
DATA_SLEW_DB ?= $(STAGE_DIR)/finish.odb
DATA_SLEW_SPEF ?= $(FLOW_WORK)/reports/finish/finish
DATA_SLEW_CASES = tests/cases/data_slew
# $(1) fault case, empty for none
DATA_SLEW = REPORT_DIR=$(LAYOUT_CHECKS)/data_slew DATA_SLEW_DB=$(DATA_SLEW_DB) DATA_SLEW_SPEF=$(DATA_SLEW_SPEF) \
  DATA_SLEW_CASE=$(1) $(LAYOUT_CHECK_RUN) scripts/data_slew.tcl
SLEW_LISTING_PARSE = $(OPENROAD) -no_init -exit scripts/parse_slew_listing.tcl < /dev/null
.PHONY: data-slew data-slew-rejects
data-slew: $(DATA_SLEW_DB)
	@mkdir -p $(LAYOUT_CHECKS)
	$(call DATA_SLEW,) 2>&1 | tee $(LAYOUT_CHECKS)/data_slew.log

data-slew-rejects: $(DATA_SLEW_DB)
	@mkdir -p $(LAYOUT_CHECKS)
	SLEW_LISTING=$(DATA_SLEW_CASES)/good.rpt SLEW_COUNT=8 $(SLEW_LISTING_PARSE) > $(LAYOUT_CHECKS)/slew_listing.log 2>&1
	grep "slew listing: 8 rows, worst u_cost0/u_macro/A_DIN\[17\]$$" $(LAYOUT_CHECKS)/slew_listing.log
	@if $(call DATA_SLEW,$(DATA_SLEW_CASES)/weak_driver.tcl) > $(LAYOUT_CHECKS)/data_slew_weak.log 2>&1; then \
	  echo "data_slew passed $(DATA_SLEW_DB) with $(DATA_SLEW_CASES)/weak_driver.tcl"; exit 1; fi
	grep "^weak driver case: " $(LAYOUT_CHECKS)/data_slew_weak.log
	pin=$$(sed -n 's/^weak driver case: .*, pin //p' $(LAYOUT_CHECKS)/data_slew_weak.log); \
	  grep "^FAIL $$(sed 's/[][\.*^$$]/\\&/g' <<< "$$pin") " $(LAYOUT_CHECKS)/data_slew_weak.log
	@if SLEW_LISTING=$(DATA_SLEW_CASES)/unparsed.rpt SLEW_COUNT=8 $(SLEW_LISTING_PARSE) > $(LAYOUT_CHECKS)/slew_unparsed.log 2>&1; then \
	  echo "slew listing reader passed $(DATA_SLEW_CASES)/unparsed.rpt"; exit 1; fi
	grep "slew check: unparsed line: u_cost0/u_macro/A_MEN  *0.5952  *0.5733 (MET)" $(LAYOUT_CHECKS)/slew_unparsed.log
	@if SLEW_LISTING=$(DATA_SLEW_CASES)/split.rpt SLEW_COUNT=1 $(SLEW_LISTING_PARSE) > $(LAYOUT_CHECKS)/slew_split.log 2>&1; then \
	  echo "slew listing reader passed $(DATA_SLEW_CASES)/split.rpt"; exit 1; fi
	grep "slew check: unparsed line: u_traceback/backptr_read_address\[4\]\$$_DFF_P_/SCE$$" $(LAYOUT_CHECKS)/slew_split.log
	@if SLEW_LISTING=$(DATA_SLEW_CASES)/good.rpt SLEW_COUNT=9 $(SLEW_LISTING_PARSE) > $(LAYOUT_CHECKS)/slew_rows.log 2>&1; then \
	  echo "slew listing reader passed a count of 9 for $(DATA_SLEW_CASES)/good.rpt"; exit 1; fi
	grep "slew check: 8 rows parsed, 9 listed" $(LAYOUT_CHECKS)/slew_rows.log
	@echo "data_slew rejects the weak driver and the slew listing reader all three listings"

# OWN SCRIPTS
SCAN_WORK = $(LEVEL_DIR)/scan_sim
SCAN_NETLIST ?= $(FLOW_WORK)/final.v
SCAN_CHAINS ?= $(BASE_WORK)/reports/post_cts/chains.rpt
FOUR_STATE_NETLIST ?= $(NETLIST)
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py
FOUR_STATE_BENCH = $(if $(filter eco1,$(LEVEL)),$(ECO1_SRC)/tb/four_state_tb.sv,tb/four_state_tb.sv)
FOUR_STATE = $(PYTHON) scripts/four_state.py --testbench $(FOUR_STATE_BENCH)
SCAN_CASES = tests/cases/scan
FOUR_STATE_CASE = tests/cases/four_state/reg_ack_reset.txt

.PHONY: scan-shift scan-shift-rejects four-state four-state-rejects
scan-shift:
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_WORK)/shift

# The good netlist must pass, and the broken one must fail for each of its three faults.
scan-shift-rejects:
	@mkdir -p $(SCAN_WORK)
	$(SCAN_SHIFT) --netlist $(SCAN_CASES)/good.v --chains $(SCAN_CASES)/chains.rpt --work $(SCAN_WORK)/good
	@if $(SCAN_SHIFT) --netlist $(SCAN_CASES)/broken.v --chains $(SCAN_CASES)/chains.rpt \
	  --work $(SCAN_WORK)/broken > $(SCAN_WORK)/broken.log 2>&1; then \
	  cat $(SCAN_WORK)/broken.log; echo "scan_shift passed $(SCAN_CASES)/broken.v"; exit 1; fi
	grep "chain 2 FAIL.* after 4 cycles" $(SCAN_WORK)/broken.log
	grep "chain 5 FAIL.* inverted after 4 cycles" $(SCAN_WORK)/broken.log
	grep "chain 6 FAIL.* first cell" $(SCAN_WORK)/broken.log
	@echo "scan_shift rejects $(SCAN_CASES)/broken.v"

four-state:
	$(FOUR_STATE) --netlist $(FOUR_STATE_NETLIST) --work $(SCAN_WORK)/four_state

four-state-rejects:
	@mkdir -p $(SCAN_WORK)
	@if $(FOUR_STATE) --netlist $(FOUR_STATE_NETLIST) --case $(FOUR_STATE_CASE) \
	  --work $(SCAN_WORK)/four_state_case > $(SCAN_WORK)/four_state_case.log 2>&1; then \
	  cat $(SCAN_WORK)/four_state_case.log; echo "four_state passed $(FOUR_STATE_CASE)"; exit 1; fi
	grep "FAIL reg_ack unknown" $(SCAN_WORK)/four_state_case.log
	@echo "four_state rejects $(FOUR_STATE_CASE)"

# SIGNOFF
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)$(LEVEL_SUFFIX).toml

.PHONY: early
early: $(BASE_STAGE_DIR)/global_place.odb
	@test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BASE_STAGE_DIR)/global_place.odb --out build/signoff-early -j $(THREADS)

# The whole sign-off of one level: the flow to GDS and the views, every
# check of the command in both modes, and the project's own scripts. Every
# part runs even when an earlier one fails, and the target fails if any
# did. make signoff runs the base and then eco1.
OWN_SCRIPTS ?= check-floorplan check-floorplan-rejects clock-tree clock-tree-rejects clock-gating clock-gating-rejects \
  scan-shift scan-shift-rejects four-state four-state-rejects engine-bench check-views check-views-rejects \
  eco-slew-parse eco-slew-parse-rejects check-spares check-spares-rejects fanout-tree fanout-tree-rejects data-slew data-slew-rejects \
  $(LEVEL_SCRIPTS)
ifeq ($(LEVEL),eco1)
LEVEL_SCRIPTS = eco1-gates eco1-gates-rejects eco1-diff eco1-compare compare-wires-rejects compare-arrivals-rejects \
  eco1-slew-parse eco1-slew-parse-rejects eco1-rejects eco1-masks eco1-masks-rejects
LEVEL_INPUTS = eco1-source
endif
FINAL_CHECKS = FOUR_STATE_NETLIST=$(FLOW_WORK)/final.v CLOCK_TREE_DB=$(FLOW_WORK)/final.odb GATING_DB=$(FLOW_WORK)/final.odb \
  PLACED_DB=$(FLOW_WORK)/final.odb CHECK_CHAINS=1 SPARES_DB=$(FLOW_WORK)/final.odb \
  DATA_SLEW_DB=$(FLOW_WORK)/final.odb DATA_SLEW_SPEF=$(VIEW_DIR)/$(DESIGN_NAME) LEVEL=$(LEVEL)
SIGNOFF_OUT = $(LEVEL_DIR)/signoff
# A whole run writes its figures to runs/signoff.csv.
SIGNOFF_FLAGS ?= --record

# The ECO level starts from the base's finished database, so once that is
# built the two levels are checked side by side, each into its own log.
.PHONY: signoff signoff-level
signoff:
	$(MAKE) --no-print-directory LEVEL=base final handoff
	@status=0; \
	for level in base eco1; do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level > build/signoff-$$level.log 2>&1 & \
	  eval "pid_$$level=$$!"; \
	done; \
	wait $$pid_base || status=1; \
	wait $$pid_eco1 || status=1; \
	for level in base eco1; do echo "== signoff-level LEVEL=$$level"; cat build/signoff-$$level.log; done; \
	exit $$status

signoff-level: $(LEVEL_INPUTS) final handoff
	@status=0; \
	for script in $(OWN_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$script $(FINAL_CHECKS); then echo "own script $$script ($(LEVEL)): PASS"; \
	  else echo "own script $$script ($(LEVEL)): FAIL"; status=1; fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# VERIFICATION
PYTHON = /usr/bin/python3
TEST_JOBS ?= 7

.PHONY: test model cases-check ci bench-rejects
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-test -j $(TEST_JOBS)

model:
	$(PYTHON) -m unittest model/test_model.py

# Each planted bug must fail the bench run that was written for it.
bench-rejects:
	JOBS=$(TEST_JOBS) scripts/bench_faults.sh

# The committed cases must be exactly what the model generates.
cases-check:
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# HARMONIC ENGINE BENCH
# The engine takes its size from the package, so each lane count is built
# from a copy of the package with LANES replaced.
ENGINE_WORK = build/engine_bench
ENGINE_LANES ?= 20 48
ENGINE_SEED ?= 1
ENGINE_SOURCES = tb/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/harmonic_lane.sv rtl/harmonic_engine.sv tb/harmonic_engine_tb.sv
ENGINE_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module harmonic_engine_tb -o engine_bench -j 4 -CFLAGS -O1

$(ENGINE_WORK)/lanes%/obj/engine_bench: rtl/order_tracker_pkg.sv $(ENGINE_SOURCES)
	@mkdir -p $(ENGINE_WORK)/lanes$*
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $(ENGINE_WORK)/lanes$*/order_tracker_pkg.sv
	grep -q "localparam int LANES = $*;" $(ENGINE_WORK)/lanes$*/order_tracker_pkg.sv
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_WORK)/lanes$*/obj $(ENGINE_WORK)/lanes$*/order_tracker_pkg.sv $(ENGINE_SOURCES) \
	  > $(ENGINE_WORK)/lanes$*/build.log 2>&1 || { tail -20 $(ENGINE_WORK)/lanes$*/build.log; exit 1; }

# Every lane count runs even when an earlier one fails.
.PHONY: engine-bench
engine-bench: $(foreach lanes,$(ENGINE_LANES),$(ENGINE_WORK)/lanes$(lanes)/obj/engine_bench)
	@status=0; for lanes in $(ENGINE_LANES); do \
	  log=$(ENGINE_WORK)/lanes$$lanes/run.log; \
	  $(ENGINE_WORK)/lanes$$lanes/obj/engine_bench +seed=$(ENGINE_SEED) > $$log 2>&1 || true; \
	  if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "engine bench, $$lanes lanes: PASS ($$(grep -m 1 "frames checked" $$log))"; \
	  else \
	    grep "BENCH FAIL\|%Error" $$log | head -5; echo "engine bench, $$lanes lanes: FAIL ($$log)"; status=1; \
	  fi; \
	done; exit $$status

# CI: the tests, then the flow through placement, its early sign-off and the layout checks,
# then the ECO level's tests and the checks of the ECO's own scripts.
# The tests run alone, so the bench's time is measured on an idle machine.
ci:
	$(MAKE) --no-print-directory model cases-check
	$(MAKE) --no-print-directory test
	$(MAKE) --no-print-directory ci-layout
	$(MAKE) --no-print-directory bench-rejects scan-shift-rejects four-state four-state-rejects clock-gating-rejects engine-bench \
	  check-views-rejects eco-slew-parse eco-slew-parse-rejects cell-classes-rejects root-swap-rule least-power-swap \
	  clock-targets-rule
	$(MAKE) --no-print-directory test-eco1
	$(MAKE) --no-print-directory eco1-gates eco1-gates-rejects eco1-source-rejects eco1-diff-rejects compare-wires-rejects \
	  compare-arrivals-rejects eco1-slew-parse eco1-slew-parse-rejects eco1-masks-rejects

.PHONY: ci-layout
ci-layout:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early check-floorplan check-floorplan-rejects

# The clock ECO's rule for the root delay swap, on cases with a port
# register near the edge of its window.
.PHONY: root-swap-rule
root-swap-rule:
	$(OPENROAD_RUN) tests/cases/clock/root_swap.tcl

# The clock ECO's choice of the least power among swaps near the best.
.PHONY: least-power-swap
least-power-swap:
	$(OPENROAD_RUN) tests/cases/clock/least_power_swap.tcl

# The clock targets that the tree stage and the clock ECO judge a swap by.
.PHONY: clock-targets-rule
clock-targets-rule:
	$(OPENROAD_RUN) tests/cases/clock/clock_targets.tcl

# An openroad script with the flow's settings, for inspection: make tcl SCRIPT=file.tcl
.PHONY: tcl
tcl:
	REPORT_DIR=$(FLOW_WORK)/reports/scratch $(OPENROAD_RUN) $(SCRIPT)

# HAND-OFF
# build/handoff holds what the chip team receives. The flow's views in
# HANDOFF_VIEWS are copied as they are; the SDC for each mode and corner and
# the chain description are written here from the final database.
HANDOFF_DIR = $(LEVEL_DIR)/handoff
HANDOFF_WORK = $(LEVEL_DIR)/handoff_work
HANDOFF_DB = $(FLOW_WORK)/final.odb
HANDOFF_VIEWS ?= $(addprefix $(VIEW_DIR)/$(DESIGN_NAME),.lef .def .v _power.v _slow.lib _fast.lib _slow.spef _fast.spef)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
HANDOFF_CHAINS = $(HANDOFF_DIR)/$(DESIGN_NAME)_chains.txt
HANDOFF_SPARES = $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt
HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_VIEWS))) $(HANDOFF_SDC) $(HANDOFF_CHAINS) \
  $(HANDOFF_SPARES)
CHAIN_ORDER = $(BASE_WORK)/reports/post_cts/chain_order.txt

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FLOW_WORK)/final.gds
	@mkdir -p $(@D)
	cp $< $@

define handoff_copy
$(HANDOFF_DIR)/$(notdir $(1)): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_copy,$(view))))

# $(1) mode, $(2) corner
define handoff_sdc
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc: $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef flow/handoff_sdc.tcl $(COMMON)
	@mkdir -p $(LOG_DIR) $(HANDOFF_WORK)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef HANDOFF_SDC=$$@ \
	  REPORT_DIR=$(HANDOFF_WORK) $(OPENROAD_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(LOG_DIR)/handoff_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# $(1) database or DEF, $(2) stitch order, $(3) description, $(4) summary for the scan simulation
HANDOFF_CHAINS_RUN = HANDOFF_DB=$(1) HANDOFF_CHAIN_ORDER=$(2) HANDOFF_CHAINS=$(3) HANDOFF_CHAIN_SUMMARY=$(4) \
  $(OPENROAD_RUN) flow/handoff_chains.tcl

$(HANDOFF_CHAINS) $(HANDOFF_WORK)/chains.rpt &: $(HANDOFF_DB) $(CHAIN_ORDER) flow/handoff_chains.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(LOG_DIR)
	$(call HANDOFF_CHAINS_RUN,$(HANDOFF_DB),$(CHAIN_ORDER),$(HANDOFF_CHAINS),$(HANDOFF_WORK)/chains.rpt) 2>&1 \
	  | tee $(LOG_DIR)/handoff_chains.log

# The spare list: every spare cell and tie with its origin and whether it is
# used. make spares writes it from SPARES_DB, an ECO's database for example.
SPARE_LIST = SPARES_DB=$(1) SPARES_LIST=$(HANDOFF_SPARES) $(OPENROAD_RUN) scripts/spare_list.tcl

$(HANDOFF_SPARES): $(HANDOFF_DB) scripts/spare_list.tcl scripts/spare_cells.tcl
	@mkdir -p $(@D)
	$(call SPARE_LIST,$(HANDOFF_DB))

.PHONY: spares
spares: $(SPARES_DB)
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_SPARES)
	$(call SPARE_LIST,$(SPARES_DB))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --out $@ --database $(HANDOFF_DB) $(HANDOFF_FILES)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST

# VIEW CHECKS
# Each runs on the hand-off folder; the rejects targets feed them the bad
# views in tests/cases/views. The timing checks read the views with plain
# OpenSTA, as the chip team would.
VIEW_CASES = tests/cases/views
CHECK_ABSTRACT = $(PYTHON_EXE) scripts/check_abstract.py --tech-lef $(TECH_LEF) --cell-lef $(SC_LEF) $(ADDITIONAL_LEFS)
CHECK_PORT_TIMING = $(PYTHON) scripts/check_port_timing.py
PORT_TIMING_TOLERANCE = 0.030
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit < /dev/null

# $(1) SDC, $(2) corner, $(3) netlist, $(4) parasitics or nothing
CHECK_SDC = SDC_CHECK_SDC=$(1) SDC_CHECK_CORNER=$(2) SDC_CHECK_NETLIST=$(3) $(if $(4),SDC_CHECK_SPEF=$(4)) \
  $(STA_RUN) scripts/check_sdc.tcl

.PHONY: check-views check-abstract check-sdc check-port-timing handoff-scan-shift
check-views: check-abstract check-sdc check-port-timing handoff-scan-shift

check-abstract: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).def $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(HANDOFF_WORK)
	$(CHECK_ABSTRACT) --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --def $(HANDOFF_DIR)/$(DESIGN_NAME).def \
	  --gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds 2>&1 | tee $(HANDOFF_WORK)/check_abstract.log

# Every SDC is read even when an earlier one fails.
check-sdc: $(HANDOFF_SDC) $(HANDOFF_DIR)/$(DESIGN_NAME).v
	@mkdir -p $(HANDOFF_WORK)
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  sdc=$(HANDOFF_DIR)/$(DESIGN_NAME)_$${mode}_$$corner.sdc; spef=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef; \
	  $(call CHECK_SDC,$$sdc,$$corner,$(HANDOFF_DIR)/$(DESIGN_NAME).v,$$spef) 2>&1 \
	    | tee $(HANDOFF_WORK)/check_sdc_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Flat figures, one corner a session, against the model of that corner.
$(HANDOFF_WORK)/port_timing_%.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef \
  $(HANDOFF_DIR)/$(DESIGN_NAME)_func_%.sdc scripts/port_timing.tcl
	@mkdir -p $(@D)
	PORT_TIMING_CORNER=$* PORT_TIMING_NETLIST=$< PORT_TIMING_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef \
	  PORT_TIMING_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_func_$*.sdc PORT_TIMING_OUT=$@ \
	  $(STA_RUN) scripts/port_timing.tcl 2>&1 | tee $(HANDOFF_WORK)/port_timing_$*.log

# Both corners are judged even when the first one fails.
check-port-timing: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/port_timing_$(corner).txt $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(CHECK_PORT_TIMING) --liberty $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib --flat $(HANDOFF_WORK)/port_timing_$$corner.txt \
	    --sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_func_$$corner.sdc --tolerance $(PORT_TIMING_TOLERANCE) \
	    --report $(HANDOFF_WORK)/port_timing_$$corner.rpt || status=1; \
	done; exit $$status

handoff-scan-shift: $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_WORK)/chains.rpt
	$(SCAN_SHIFT) --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --chains $(HANDOFF_WORK)/chains.rpt --work $(SCAN_WORK)/handoff

# Each good case must pass, and each bad one must fail for every fault
# planted in it (tests/cases/views/README.rst).
.PHONY: check-views-rejects check-abstract-rejects check-sdc-rejects check-port-timing-rejects handoff-chains-rejects
check-views-rejects: check-abstract-rejects check-sdc-rejects check-port-timing-rejects handoff-chains-rejects

check-abstract-rejects:
	@mkdir -p $(HANDOFF_WORK)
	$(CHECK_ABSTRACT) --lef $(VIEW_CASES)/good.lef --def $(VIEW_CASES)/good.def --gds $(VIEW_CASES)/good.gds.txt
	@if $(CHECK_ABSTRACT) --lef $(VIEW_CASES)/abstract_bad.lef --def $(VIEW_CASES)/good.def --gds $(VIEW_CASES)/good.gds.txt \
	  > $(HANDOFF_WORK)/abstract_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/abstract_bad.log; echo "check_abstract passed $(VIEW_CASES)/abstract_bad.lef"; exit 1; fi
	grep "FAIL outline 100.0 x 81.0 um in the abstract" $(HANDOFF_WORK)/abstract_bad.log
	grep "FAIL pin cap_valid: .*DEF has Metal4 30 79.28 30.2 80" $(HANDOFF_WORK)/abstract_bad.log
	grep "FAIL pin spec_valid: on Metal4, the west edge takes Metal3" $(HANDOFF_WORK)/abstract_bad.log
	grep "FAIL supply pin VSS: 1 shapes on Metal5" $(HANDOFF_WORK)/abstract_bad.log
	grep "FAIL obstruction on Metal5: 0 shapes" $(HANDOFF_WORK)/abstract_bad.log
	grep "FAIL TopMetal2 in the abstract: 1 obstruction shapes" $(HANDOFF_WORK)/abstract_bad.log
	@echo "check_abstract rejects $(VIEW_CASES)/abstract_bad.lef"
	@if $(CHECK_ABSTRACT) --lef $(VIEW_CASES)/good.lef --def $(VIEW_CASES)/good.def --gds $(VIEW_CASES)/layout_bad.gds.txt \
	  > $(HANDOFF_WORK)/layout_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/layout_bad.log; echo "check_abstract passed $(VIEW_CASES)/layout_bad.gds.txt"; exit 1; fi
	grep "FAIL pin clk: GDS label on 50/25: 0 found" $(HANDOFF_WORK)/layout_bad.log
	grep "FAIL GDS shapes on 134/0" $(HANDOFF_WORK)/layout_bad.log
	@echo "check_abstract rejects $(VIEW_CASES)/layout_bad.gds.txt"
	@if $(CHECK_ABSTRACT) --lef $(VIEW_CASES)/antenna_bad.lef --def $(VIEW_CASES)/good.def --gds $(VIEW_CASES)/good.gds.txt \
	  > $(HANDOFF_WORK)/antenna_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/antenna_bad.log; echo "check_abstract passed $(VIEW_CASES)/antenna_bad.lef"; exit 1; fi
	grep "FAIL antenna cap_valid: no antenna figure in the abstract" $(HANDOFF_WORK)/antenna_bad.log
	grep "FAIL antenna res_valid: ANTENNADIFFAREA on Metal1 0.7068 in the abstract, 0.7086 from the DEF" $(HANDOFF_WORK)/antenna_bad.log
	grep "FAIL antenna spec_valid: ANTENNAGATEAREA on Metal2 none in the abstract, 0.20085 from the DEF" $(HANDOFF_WORK)/antenna_bad.log
	grep "FAIL antenna figures: 4 signal pins .*, 3 wrong" $(HANDOFF_WORK)/antenna_bad.log
	@echo "check_abstract rejects $(VIEW_CASES)/antenna_bad.lef"
	@if $(CHECK_ABSTRACT) --lef $(VIEW_CASES)/partial_missing.lef --def $(VIEW_CASES)/good.def --gds $(VIEW_CASES)/good.gds.txt \
	  > $(HANDOFF_WORK)/partial_missing.log 2>&1; then \
	  cat $(HANDOFF_WORK)/partial_missing.log; echo "check_abstract passed $(VIEW_CASES)/partial_missing.lef"; exit 1; fi
	grep "FAIL partial cap_valid: no partial metal or cut area in the abstract" $(HANDOFF_WORK)/partial_missing.log
	grep "FAIL partial spec_valid: ANTENNAPARTIALMETALAREA on Metal5 none in the abstract, 3.156 from the DEF; ANTENNAPARTIALCUTAREA on Via4 none in the abstract, 0.0722 from the DEF" $(HANDOFF_WORK)/partial_missing.log
	grep "FAIL partial areas: 4 signal pins .*, 2 wrong" $(HANDOFF_WORK)/partial_missing.log
	@echo "check_abstract rejects $(VIEW_CASES)/partial_missing.lef"
	@if $(CHECK_ABSTRACT) --lef $(VIEW_CASES)/partial_wrong.lef --def $(VIEW_CASES)/good.def --gds $(VIEW_CASES)/good.gds.txt \
	  > $(HANDOFF_WORK)/partial_wrong.log 2>&1; then \
	  cat $(HANDOFF_WORK)/partial_wrong.log; echo "check_abstract passed $(VIEW_CASES)/partial_wrong.lef"; exit 1; fi
	grep "FAIL partial clk: ANTENNAPARTIALMETALAREA on Metal3 4.2169 in the abstract, 8.3369 from the DEF; ANTENNAPARTIALMETALAREA on Metal4 2.006 in the abstract, 3.994 from the DEF" $(HANDOFF_WORK)/partial_wrong.log
	grep "FAIL partial res_valid: ANTENNAPARTIALMETALAREA on Metal2 4.296 in the abstract, 4.41 from the DEF; ANTENNAPARTIALCUTAREA on Via2 0.0361 in the abstract, 0.0722 from the DEF" $(HANDOFF_WORK)/partial_wrong.log
	grep "FAIL partial areas: 4 signal pins .*, 2 wrong" $(HANDOFF_WORK)/partial_wrong.log
	@echo "check_abstract rejects $(VIEW_CASES)/partial_wrong.lef"

check-sdc-rejects:
	@mkdir -p $(HANDOFF_WORK)
	$(call CHECK_SDC,$(VIEW_CASES)/tiny_good.sdc,slow,$(VIEW_CASES)/tiny.v)
	@if $(call CHECK_SDC,$(VIEW_CASES)/tiny_bad.sdc,slow,$(VIEW_CASES)/tiny.v) > $(HANDOFF_WORK)/tiny_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/tiny_bad.log; echo "check_sdc passed $(VIEW_CASES)/tiny_bad.sdc"; exit 1; fi
	grep "FAIL $(VIEW_CASES)/tiny_bad.sdc: 6 commands, not SDC: .*set" $(HANDOFF_WORK)/tiny_bad.log
	grep "FAIL read_sdc: 1 warnings" $(HANDOFF_WORK)/tiny_bad.log
	grep "FAIL check_setup: .*unconstrained" $(HANDOFF_WORK)/tiny_bad.log
	@echo "check_sdc rejects $(VIEW_CASES)/tiny_bad.sdc"

check-port-timing-rejects:
	@mkdir -p $(HANDOFF_WORK)
	$(CHECK_PORT_TIMING) --liberty $(VIEW_CASES)/model_good.lib --flat $(VIEW_CASES)/flat_ports.txt --sdc $(VIEW_CASES)/loads.sdc \
	  --tolerance $(PORT_TIMING_TOLERANCE)
	@if $(CHECK_PORT_TIMING) --liberty $(VIEW_CASES)/model_bad.lib --flat $(VIEW_CASES)/flat_ports.txt --sdc $(VIEW_CASES)/loads.sdc \
	  --tolerance $(PORT_TIMING_TOLERANCE) > $(HANDOFF_WORK)/model_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/model_bad.log; echo "check_port_timing passed $(VIEW_CASES)/model_bad.lib"; exit 1; fi
	grep "FAIL spec_valid: setup 1.294 ns in the model, 1.244 ns flat (+50 ps)" $(HANDOFF_WORK)/model_bad.log
	grep "FAIL reg_req: no hold in the model" $(HANDOFF_WORK)/model_bad.log
	grep "FAIL res_valid: clock-to-rise (longest path) 3.433 ns in the model" $(HANDOFF_WORK)/model_bad.log
	grep "FAIL reg_ack: timed against clk in the model, against reg_clk in the flat netlist" $(HANDOFF_WORK)/model_bad.log
	grep "FAIL clk: latest clock rise at the registers 2.518 ns in the model, 2.478 ns flat (+40 ps)" $(HANDOFF_WORK)/model_bad.log
	@echo "check_port_timing rejects $(VIEW_CASES)/model_bad.lib"

# The description is written only when the traced chains match the stitch order.
HANDOFF_CASE_RUN = $(call HANDOFF_CHAINS_RUN,$(1),$(2),$(HANDOFF_WORK)/case_chains.txt,$(HANDOFF_WORK)/case_chains.rpt)
handoff-chains-rejects:
	@mkdir -p $(HANDOFF_WORK)
	$(call HANDOFF_CASE_RUN,$(VIEW_CASES)/chains.def,$(VIEW_CASES)/chain_order.txt) > $(HANDOFF_WORK)/case_chains.log 2>&1
	grep "lockup 1 u_chain1_lockup sg13g2_dllrq_1 open while reg_clk is low after u_chain1_port before u_chain1_core" \
	  $(HANDOFF_WORK)/case_chains.txt
	@if $(call HANDOFF_CASE_RUN,$(VIEW_CASES)/chains.def,$(VIEW_CASES)/chain_order_bad.txt) > $(HANDOFF_WORK)/chain_order_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/chain_order_bad.log; echo "handoff_chains passed $(VIEW_CASES)/chain_order_bad.txt"; exit 1; fi
	grep "FAIL chain 0 differs from the stitch order at element 1: u_chain0_a in the database, u_chain0_b" $(HANDOFF_WORK)/chain_order_bad.log
	grep "FAIL chain 5 differs from the stitch order at element 1: u_chain5_a in the database, u_chain6_a" $(HANDOFF_WORK)/chain_order_bad.log
	@echo "handoff_chains rejects $(VIEW_CASES)/chain_order_bad.txt"
	@if $(call HANDOFF_CASE_RUN,$(VIEW_CASES)/chains_gated.def,$(VIEW_CASES)/chain_order.txt) > $(HANDOFF_WORK)/chains_gated.log 2>&1; then \
	  cat $(HANDOFF_WORK)/chains_gated.log; echo "handoff_chains passed $(VIEW_CASES)/chains_gated.def"; exit 1; fi
	grep "chain 3 passes through u_chain3_gate (sg13g2_nand2_1 pin Y)" $(HANDOFF_WORK)/chains_gated.log
	@echo "handoff_chains rejects $(VIEW_CASES)/chains_gated.def"

# ECO 1
# The change is kept as patches in eco/, applied in name order to a copy of
# the tracked sources in build/eco1/src. The copy is synthesized with the
# flow's own settings, and its netlist is files.synth of
# signoff/order_tracker_eco1.toml.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_NETLIST = $(ECO1_FLOW)/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_TREES = rtl tb model tests doc constraints flow signoff design.json
ECO1_SOURCES = $(shell git ls-files -- $(ECO1_TREES) 2>/dev/null)

# $(1) folder, $(2) files in it, $(3) settings
define update_key_in
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { (cd $(1) && sha256sum $(2)); echo "$(3)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

$(ECO1_DIR)/source.key: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(call update_key,PATCHES=$(ECO1_PATCHES))

# A clean copy of the tracked sources in $(1), and every patch applied to
# it. Patches apply with no fuzz, so a hunk whose context has moved fails
# and is not placed by guess.
ECO1_SOURCES_TO = rm -rf $(1) && mkdir -p $(1) && git ls-files -z -- $(ECO1_TREES) | tar -c --null -T - | tar -x -C $(1)
ECO1_APPLY = ( for patch in $(ECO1_PATCHES); do \
  echo "applying $$patch"; \
  patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || { echo "$$patch does not apply"; exit 1; }; \
  done )

# signoff reads design.json's paths from the root, where it runs, so the
# copy's design.json is rewritten to name the copy's files.
REBASE_DESIGN = $(PYTHON) scripts/rebase_design.py

$(ECO1_DIR)/source.list: $(ECO1_DIR)/source.key scripts/rebase_design.py
	$(call ECO1_SOURCES_TO,$(ECO1_SRC))
	$(call ECO1_APPLY,$(ECO1_SRC))
	$(REBASE_DESIGN) $(ECO1_SRC)
	cd $(ECO1_SRC) && find . -type f | sort | xargs sha256sum > $(CURDIR)/$@

.PHONY: eco1-source
eco1-source: $(ECO1_DIR)/source.list

# SYNTHESIS OF THE COPY
ECO1_SYNTH_SETTINGS = THREADS=$(THREADS) FILES=$(VERILOG_FILES)

$(ECO1_DIR)/synth.key: $(ECO1_DIR)/source.list FORCE
	$(call update_key_in,$(ECO1_SRC),$(VERILOG_FILES) flow/config.mk $(SDC_FILE),$(ECO1_SYNTH_SETTINGS))

$(ECO1_NETLIST): $(ECO1_DIR)/synth.key
	@mkdir -p $(ECO1_FLOW)/logs
	cd $(ECO1_SRC) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO1_FLOW) NUM_CORES=$(THREADS) do-yosys-canonicalize do-yosys
	grep "Chip area" $(ECO1_FLOW)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# SIGN-OFF OF THE COPY
ECO1_CONFIG = signoff/$(DESIGN_NAME)_eco1.toml

.PHONY: test-eco1
test-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-test-eco1 -j $(TEST_JOBS)

# A patch whose context has moved must not apply, and a copy whose cases
# differ from the root's must not be signed off, because the bench would
# read the root's.
ECO1_REJECTS = $(ECO1_DIR)/rejects

.PHONY: eco1-source-rejects
eco1-source-rejects:
	@mkdir -p $(ECO1_REJECTS)
	$(call ECO1_SOURCES_TO,$(ECO1_REJECTS)/moved)
	sed -i 's/^  logic                angle_step_write;$$/&   \/\/ moved/' $(ECO1_REJECTS)/moved/rtl/register_file.sv
	grep -q "angle_step_write;   // moved" $(ECO1_REJECTS)/moved/rtl/register_file.sv
	@if $(call ECO1_APPLY,$(ECO1_REJECTS)/moved) > $(ECO1_REJECTS)/moved.log 2>&1; then \
	  echo "eco1 copy applied eco/10-rtl.patch to a register_file.sv with moved context"; exit 1; fi
	grep "Hunk #2 FAILED" $(ECO1_REJECTS)/moved.log
	grep "eco/10-rtl.patch does not apply" $(ECO1_REJECTS)/moved.log
	@echo "eco1 copy rejects a patch with moved context"
	$(call ECO1_SOURCES_TO,$(ECO1_REJECTS)/cases)
	echo 00000000 >> $(ECO1_REJECTS)/cases/tests/cases/ramp/meta.hex
	@if $(REBASE_DESIGN) $(ECO1_REJECTS)/cases > $(ECO1_REJECTS)/cases.log 2>&1; then \
	  echo "rebase_design passed a copy with other cases"; exit 1; fi
	grep "bench data tests/cases differs between .*: ramp/meta.hex" $(ECO1_REJECTS)/cases.log
	@echo "rebase_design rejects a copy with other cases"

# NETLIST DIFFERENCE
# Registers added, removed or with another next state between the base's
# netlist and the copy's, which must be exactly the change of ECO 1.
NETLIST_DIFF = $(PYTHON) scripts/netlist_diff.py --liberty $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --macro-liberty $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
ECO1_DIFF_EXPECT = --expect-added "u_regs.status[5]" \
  --expect-changed "u_regs.core_read_data[5]" "u_regs.core_read_data[8]" "u_regs.core_read_data[9]"
ECO1_DIFF = $(ECO1_DIR)/reports/netlist_diff.txt

$(ECO1_DIFF): $(BASE_NETLIST) $(ECO1_NETLIST) scripts/netlist_diff.py
	$(NETLIST_DIFF) --base $(BASE_NETLIST) --eco $(ECO1_NETLIST) $(ECO1_DIFF_EXPECT) --work $(ECO1_DIR)/diff --report $@.new
	mv $@.new $@

.PHONY: eco1-diff eco1-diff-rejects
eco1-diff: $(ECO1_DIFF)

# The base against itself lacks every expected difference.
eco1-diff-rejects: $(BASE_NETLIST)
	@mkdir -p $(ECO1_REJECTS)
	@if $(NETLIST_DIFF) --base $(BASE_NETLIST) --eco $(BASE_NETLIST) $(ECO1_DIFF_EXPECT) --work $(ECO1_REJECTS)/diff \
	  --report $(ECO1_REJECTS)/netlist_diff.txt > $(ECO1_REJECTS)/netlist_diff.log 2>&1; then \
	  echo "netlist_diff passed the base against itself"; exit 1; fi
	grep "^no difference$$" $(ECO1_REJECTS)/netlist_diff.log
	grep "FAIL expected added register u_regs.status\[5\] not found" $(ECO1_REJECTS)/netlist_diff.log
	grep "FAIL expected changed register u_regs.core_read_data\[9\] not found" $(ECO1_REJECTS)/netlist_diff.log
	@echo "netlist_diff rejects the base against itself"

# ECO 1 GATES
# The gate list of flow/eco1.tcl against the register map of ECO 1, over
# every address and every value of the other taps. The bad list swaps in an
# o21ai that reads the address bits the wrong way round.
CHECK_ECO1_GATES = $(PYTHON) scripts/check_eco1_gates.py

.PHONY: eco1-gates eco1-gates-rejects
eco1-gates:
	$(CHECK_ECO1_GATES) flow/eco1.tcl

eco1-gates-rejects:
	@mkdir -p $(ECO1_DIR)
	@if $(CHECK_ECO1_GATES) tests/cases/eco1/gates_bad.tcl > $(ECO1_DIR)/gates_bad.log 2>&1; then \
	  cat $(ECO1_DIR)/gates_bad.log; echo "check_eco1_gates passed tests/cases/eco1/gates_bad.tcl"; exit 1; fi
	grep "FAIL address 0x02 access 0 write 1 wdata5 1 flag 1 read 000: (1, 1, 0, 0), expected (1, 0, 0, 0)" $(ECO1_DIR)/gates_bad.log
	grep "gates_bad.tcl: 20 gates, 4816 input cases, 330 wrong" $(ECO1_DIR)/gates_bad.log
	@echo "check_eco1_gates rejects tests/cases/eco1/gates_bad.tcl"

# ECO 1 ON BAD BASES
# flow/eco1.tcl must refuse two copies of the base's finished database
# (scripts/eco1_faults.tcl): one with a Metal2 wire of another net over the
# output of a free spare, one where every free nor2 within 250 um of the
# register file already drives a net. It stops before it routes. The base
# is not rebuilt for this; it must exist.
ECO1_FAULT_RUN = ECO1_FAULT_DB=$(BASE_STAGE_DIR)/finish.odb ECO1_FAULT=$(1) ECO1_FAULT_OUT=$(ECO1_REJECTS)/$(1).odb \
  $(OPENROAD_RUN) scripts/eco1_faults.tcl
ECO1_ON_FAULT = ECO_BASE_DB=$(ECO1_REJECTS)/$(1).odb ECO_OUT_DB=$(ECO1_REJECTS)/$(1)_eco.odb \
  REPORT_DIR=$(ECO1_REJECTS)/$(1) $(OPENROAD_RUN) flow/eco1.tcl

.PHONY: eco1-rejects
eco1-rejects:
	@test -f $(BASE_STAGE_DIR)/finish.odb || { echo "eco1-rejects needs $(BASE_STAGE_DIR)/finish.odb"; exit 1; }
	@mkdir -p $(ECO1_REJECTS)
	$(call ECO1_FAULT_RUN,covered) > $(ECO1_REJECTS)/covered_fault.log 2>&1
	@if $(call ECO1_ON_FAULT,covered) > $(ECO1_REJECTS)/covered.log 2>&1; then \
	  echo "flow/eco1.tcl passed $(ECO1_REJECTS)/covered.odb"; exit 1; fi
	grep "eco1: 1 free spares have another net's Metal2 over their output pin, first spare_.* under eco1_fault_cover" \
	  $(ECO1_REJECTS)/covered.log
	$(call ECO1_FAULT_RUN,reach) > $(ECO1_REJECTS)/reach_fault.log 2>&1
	@if $(call ECO1_ON_FAULT,reach) > $(ECO1_REJECTS)/reach.log 2>&1; then \
	  echo "flow/eco1.tcl passed $(ECO1_REJECTS)/reach.odb"; exit 1; fi
	grep "eco1: register file centroid at .* free spares within 250 um: .*, 0 nor2," $(ECO1_REJECTS)/reach.log
	grep "eco1: no free nor2 spare within 250 um of the register file left for " $(ECO1_REJECTS)/reach.log
	@echo "flow/eco1.tcl rejects both"

# MASKS HELD BY ECO 1
# Sign-off's frozen check must be given exactly the masks that the ECO
# declared held before routing (flow/eco1.tcl, held_masks.txt), the four
# top masks among them. The bad case lists Via4 and Metal5 against a
# declaration that holds Via3 and the top masks only.
CHECK_HELD_MASKS = $(PYTHON) scripts/check_held_masks.py
ECO1_HELD = $(ECO1_DIR)/flow/reports/eco1/held_masks.txt

.PHONY: eco1-masks eco1-masks-rejects
eco1-masks:
	$(CHECK_HELD_MASKS) --config $(ECO1_CONFIG) --held $(ECO1_HELD)

eco1-masks-rejects:
	@mkdir -p $(ECO1_DIR)
	@if $(CHECK_HELD_MASKS) --config tests/cases/eco1/frozen_via4.toml --held tests/cases/eco1/held_top.txt \
	  > $(ECO1_DIR)/masks_bad.log 2>&1; then \
	  cat $(ECO1_DIR)/masks_bad.log; echo "check_held_masks passed tests/cases/eco1/frozen_via4.toml"; exit 1; fi
	grep "FAIL Metal5 is listed in \[frozen\] layers but the ECO's check before routing does not hold it" $(ECO1_DIR)/masks_bad.log
	grep "FAIL Via3 is declared held by the ECO but not listed in \[frozen\] layers" $(ECO1_DIR)/masks_bad.log
	@echo "check_held_masks rejects tests/cases/eco1/frozen_via4.toml"

# ECO 1 ON A BASE WITH SPARE FLOPS ON THE CORE RESET TREE
# The next base puts every spare flop's RESET_B on a leaf of the core reset
# tree and drops its high tie. A copy of the ECO's access database is made
# that way (scripts/core_reset_base.tcl), and the ECO on it must keep the
# flag's reset and change no reset net. The leaves' wires do not reach the
# moved pins in the copy, which the ECO does not route. Up to three sessions,
# as in the ECO stage.
ECO1_CORE_RESET = $(ECO1_DIR)/core_reset

.PHONY: eco1-core-reset
eco1-core-reset:
	@test -f $(ECO1_DIR)/flow/stages/eco1_access.odb || { echo "eco1-core-reset needs $(ECO1_DIR)/flow/stages/eco1_access.odb"; exit 1; }
	@mkdir -p $(ECO1_CORE_RESET)/reports
	CORE_RESET_IN=$(ECO1_DIR)/flow/stages/eco1_access.odb CORE_RESET_OUT=$(ECO1_CORE_RESET)/base.odb \
	  $(OPENROAD_RUN) scripts/core_reset_base.tcl 2>&1 | tee $(ECO1_CORE_RESET)/base.log
	@whole="$(ECO1_WHOLE)"; for session in 1 2 3; do \
	  echo "eco1 on the core reset base, session $$session, routed in full: $$whole"; \
	  ECO_WHOLE_NETS="$$whole" ECO_BASE_DB=$(ECO1_CORE_RESET)/base.odb ECO_OUT_DB=$(ECO1_CORE_RESET)/eco.odb \
	    REPORT_DIR=$(ECO1_CORE_RESET)/reports $(OPENROAD_RUN) flow/eco1.tcl > $(ECO1_CORE_RESET)/eco.log 2>&1 && break; \
	  test -s $(ECO1_CORE_RESET)/reports/branch_conflicts.txt -a $$session -lt 3 || { tail -5 $(ECO1_CORE_RESET)/eco.log; exit 1; }; \
	  whole="$$whole $$(tr '\n' ' ' < $(ECO1_CORE_RESET)/reports/branch_conflicts.txt)"; \
	  rm $(ECO1_CORE_RESET)/reports/branch_conflicts.txt; \
	done
	grep "^eco1: reset kept on .*, a leaf of the core reset tree from core_rst_n$$" $(ECO1_CORE_RESET)/eco.log
	@if grep "^eco1: reset taken from" $(ECO1_CORE_RESET)/eco.log; then exit 1; fi
	@reset=$$(sed -n 's/^eco1: reset kept on \(.*\), a leaf of the core reset tree from .*/\1/p' $(ECO1_CORE_RESET)/eco.log); \
	if grep -qxF "$$reset" $(ECO1_CORE_RESET)/reports/changed_nets.txt; then \
	  echo "eco1 on the core reset base changed the reset net $$reset"; exit 1; fi; \
	echo "eco1 on the core reset base keeps the flag's reset on $$reset and leaves it unchanged"

# ECO 1 AGAINST THE BASE
# Only the ECO's own nets may differ from the base's wiring, and every
# clock sink must keep its arrival at both corners to 20 ps. The clock
# wires stay as they were, but the new wires beside them add coupling
# capacitance (up to 7.8 fF on one gated branch of u_writer), which moved
# five sinks by 12.7 ps at the slow corner (runs/eco1.rst). The arrivals
# are those that make clock-tree wrote at each level.
ECO1_CHANGED = $(ECO1_DIR)/flow/reports/eco1/changed_nets.txt
COMPARE_ARRIVALS = $(PYTHON) scripts/compare_arrivals.py --tolerance 0.020

.PHONY: eco1-compare compare-arrivals-rejects
eco1-compare:
	@mkdir -p $(ECO1_DIR)/compare
	$(call COMPARE_WIRES,$(BASE_WORK)/final.odb,$(ECO1_DIR)/flow/final.odb,COMPARE_ALLOWED_FILE=$(ECO1_CHANGED)) 2>&1 \
	  | tee $(ECO1_DIR)/compare/wires.log
	@status=0; for corner in slow fast; do \
	  $(COMPARE_ARRIVALS) build/clock_checks/clock_tree/arrivals_$$corner.txt \
	    $(ECO1_DIR)/clock_checks/clock_tree/arrivals_$$corner.txt 2>&1 | tee $(ECO1_DIR)/compare/arrivals_$$corner.log || status=1; \
	done; exit $$status

# One sink later by 22 ps and one sink missing.
compare-arrivals-rejects:
	@mkdir -p $(ECO_WORK)
	$(COMPARE_ARRIVALS) $(ECO_CASES)/arrivals_start.txt $(ECO_CASES)/arrivals_start.txt
	@if $(COMPARE_ARRIVALS) $(ECO_CASES)/arrivals_start.txt $(ECO_CASES)/arrivals_moved.txt > $(ECO_WORK)/arrivals.log 2>&1; then \
	  cat $(ECO_WORK)/arrivals.log; echo "compare_arrivals passed $(ECO_CASES)/arrivals_moved.txt"; exit 1; fi
	grep "FAIL clk u_b/CLK: 1.2340 ns, 1.2560 ns at the end" $(ECO_WORK)/arrivals.log
	grep "FAIL clk u_c/CLK: missing at the end" $(ECO_WORK)/arrivals.log
	@echo "compare_arrivals rejects $(ECO_CASES)/arrivals_moved.txt"

# ECO ROUTING
# compare-wires lists every net whose wiring differs between two databases
# or DEF files, and fails when one outside the allowed nets differs, or when
# a cell was added, removed or moved. The allowed nets are given in
# COMPARE_ALLOWED or in the file COMPARE_ALLOWED_FILE, separated by white
# space. flow/eco_route.tcl routes only the nets of a metal-only ECO.
ECO_WORK = build/eco
COMPARE_ALLOWED_FILE ?=
# $(1) start, $(2) end, $(3) the allowed nets as COMPARE_ALLOWED or COMPARE_ALLOWED_FILE
COMPARE_WIRES = COMPARE_START=$(1) COMPARE_END=$(2) $(3) $(OPENROAD_RUN) scripts/compare_wires.tcl

.PHONY: compare-wires compare-wires-rejects eco-trial eco-trial-incremental
compare-wires:
	@test -n "$(COMPARE_START)" -a -n "$(COMPARE_END)" || { echo "compare-wires needs COMPARE_START and COMPARE_END"; exit 1; }
	@mkdir -p $(ECO_WORK)
	$(call COMPARE_WIRES,$(COMPARE_START),$(COMPARE_END),COMPARE_ALLOWED='$(COMPARE_ALLOWED)' \
	  COMPARE_ALLOWED_FILE=$(COMPARE_ALLOWED_FILE)) 2>&1 | tee $(ECO_WORK)/compare_wires.log

# Net b of moved.def moved and is not listed; with both nets listed the pair
# passes. Net a of open.def lost the via onto u_b's input.
ECO_CASES = tests/cases/eco_route
compare-wires-rejects:
	@mkdir -p $(ECO_WORK)
	$(call COMPARE_WIRES,$(ECO_CASES)/start.def,$(ECO_CASES)/moved.def,COMPARE_ALLOWED='a b') > $(ECO_WORK)/case_listed.log 2>&1
	grep "compare_wires: PASS" $(ECO_WORK)/case_listed.log
	@if $(call COMPARE_WIRES,$(ECO_CASES)/start.def,$(ECO_CASES)/moved.def,COMPARE_ALLOWED=a) > $(ECO_WORK)/case_moved.log 2>&1; then \
	  cat $(ECO_WORK)/case_moved.log; echo "compare_wires passed $(ECO_CASES)/moved.def with only net a allowed"; exit 1; fi
	grep "FAIL net b differs and is not in the allowed list" $(ECO_WORK)/case_moved.log
	grep "^Metal3 *2 *2$$" $(ECO_WORK)/case_moved.log
	@echo "compare_wires rejects $(ECO_CASES)/moved.def"
	@if $(call COMPARE_WIRES,$(ECO_CASES)/start.def,$(ECO_CASES)/open.def,COMPARE_ALLOWED=a) > $(ECO_WORK)/case_open.log 2>&1; then \
	  cat $(ECO_WORK)/case_open.log; echo "compare_wires passed $(ECO_CASES)/open.def"; exit 1; fi
	grep "FAIL net a leaves u_b/A unjoined" $(ECO_WORK)/case_open.log
	@echo "compare_wires rejects $(ECO_CASES)/open.def"

# The trial: about 15 two- and three-pin nets of a finished database lose
# their wires and three input pins move to a nearby net
# (scripts/eco_trial_patch.tcl); flow/eco_route.tcl routes those nets again
# and compare-wires judges the result against the database it started from.
# eco-trial-incremental routes the same edits with the router's incremental
# passes and lists what else they moved. ECO_TRIAL_NEW_NETS adds new nets
# driven by unused outputs, and ECO_TRIAL_RIPUP names nets that lose their
# wires as well; give such a trial its own ECO_TRIAL folder.
ECO_TRIAL_BASE ?= $(FLOW_WORK)/final.odb
ECO_TRIAL ?= $(ECO_WORK)/trial
ECO_TRIAL_FILES = ECO_TRIAL_BASE=$(ECO_TRIAL_BASE) ECO_TRIAL_PATCHED=$(ECO_TRIAL)/patched.odb \
  ECO_TRIAL_NETS=$(ECO_TRIAL)/eco_nets.txt ECO_TRIAL_MOVES=$(ECO_TRIAL)/eco_moves.txt

$(ECO_TRIAL)/patched.odb $(ECO_TRIAL)/eco_nets.txt $(ECO_TRIAL)/eco_moves.txt &: $(ECO_TRIAL_BASE) scripts/eco_trial_patch.tcl flow/wire_shapes.tcl
	@mkdir -p $(ECO_TRIAL)
	$(ECO_TRIAL_FILES) $(OPENROAD_RUN) scripts/eco_trial_patch.tcl 2>&1 | tee $(ECO_TRIAL)/patch.log

eco-trial: $(ECO_TRIAL)/patched.odb
	$(ECO_TRIAL_FILES) ECO_TRIAL_ROUTED=$(ECO_TRIAL)/routed.odb REPORT_DIR=$(ECO_TRIAL) \
	  $(OPENROAD_RUN) scripts/eco_trial_route.tcl 2>&1 | tee $(ECO_TRIAL)/route.log
	$(call COMPARE_WIRES,$(ECO_TRIAL_BASE),$(ECO_TRIAL)/routed.odb,COMPARE_ALLOWED_FILE=$(ECO_TRIAL)/eco_nets.txt) 2>&1 \
	  | tee $(ECO_TRIAL)/compare.log

eco-trial-incremental: $(ECO_TRIAL)/patched.odb
	@mkdir -p $(ECO_WORK)/incremental
	$(ECO_TRIAL_FILES) ECO_TRIAL_ROUTED=$(ECO_WORK)/incremental/routed.odb REPORT_DIR=$(ECO_WORK)/incremental \
	  $(OPENROAD_RUN) scripts/eco_trial_incremental.tcl 2>&1 | tee $(ECO_WORK)/incremental/route.log
	$(call COMPARE_WIRES,$(ECO_TRIAL_BASE),$(ECO_WORK)/incremental/routed.odb,COMPARE_ALLOWED_FILE=$(ECO_TRIAL)/eco_nets.txt) \
	  > $(ECO_WORK)/incremental/compare.log 2>&1 || true
	grep "^nets:\|^same shapes\|^clock nets\|^guides\|^instances" $(ECO_WORK)/incremental/compare.log
	grep "^compare_wires: \(PASS\|FAIL\) " $(ECO_WORK)/incremental/compare.log
