# THREADS
# The placer, tree builder and router repeat exactly only at a fixed thread
# count, so each stage has its own. The signed-off layout was built at these.
NUM_CORES ?= 8
ROUTE_CORES ?= 6

.DEFAULT_GOAL := place

# FLAMBEAU_CORE
CORE_BUILD ?= build/flambeau_core
CORE_RTL_DIR ?= rtl
CORE_RTL ?= $(filter-out $(CORE_RTL_DIR)/flambeau_chip.v,$(sort $(wildcard $(CORE_RTL_DIR)/*.v)))
CORE_SDC ?= constraints/flambeau_core/func.sdc
CORE_CONFIG = flow/core/config.mk
CORE_RESULTS = $(CORE_BUILD)/orfs/results/ihp-sg13g2/flambeau_core/base
CORE_LOGS = $(CORE_BUILD)/orfs/logs/ihp-sg13g2/flambeau_core/base

# Synthesis reads no timing, so it gets an empty SDC until the real one exists.
CORE_SYNTH_SDC = $(if $(wildcard $(CORE_SDC)),$(CORE_SDC),$(CORE_BUILD)/empty.sdc)

# Argument: thread count
core_orfs_at = CORE_BUILD_DIR=$(abspath $(CORE_BUILD)) CORE_SDC_FILE=$(abspath $(CORE_SDC)) \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(CORE_CONFIG)) \
  WORK_HOME=$(abspath $(CORE_BUILD))/orfs \
  NUM_CORES=$(1) \
  VERILOG_FILES="$(abspath $(CORE_RTL))" \
  SDC_FILE=$(abspath $(CORE_SYNTH_SDC))
CORE_ORFS = $(call core_orfs_at,$(NUM_CORES))
ROUTE_ORFS = $(call core_orfs_at,$(ROUTE_CORES))

# A stage runs when the sha256 of its input files differs from its stamp.
# Arguments: stage name, input files, output file, command.
define content_stage
	@mkdir -p $(CORE_BUILD)
	@sha256sum $(2) | sha256sum > $(CORE_BUILD)/$(1).sha256.new
	@if cmp -s $(CORE_BUILD)/$(1).sha256.new $(CORE_BUILD)/$(1).sha256 && [ -f $(3) ]; then \
	  echo "$(1): inputs unchanged"; rm $(CORE_BUILD)/$(1).sha256.new; \
	else \
	  rm -f $(CORE_BUILD)/$(1).sha256 && $(4) && \
	  mv $(CORE_BUILD)/$(1).sha256.new $(CORE_BUILD)/$(1).sha256; \
	fi
endef

# Arguments: script in flow/core, log name
core_stage = $(CORE_ORFS) run RUN_SCRIPT=$(abspath flow/core/$(1).tcl) RUN_LOG_NAME_STEM=$(2)
route_stage = $(ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/core/$(1).tcl) RUN_LOG_NAME_STEM=$(2)

CORE_SYNTH = $(CORE_ORFS) clean_synth synth && cp $(CORE_RESULTS)/1_synth.odb $(CORE_BUILD)/1_synth.odb
CORE_IMAGE = CORE_BUILD_DIR=$(abspath $(CORE_BUILD)) QT_QPA_PLATFORM=offscreen \
  IMAGE_DATABASE=$(1) IMAGE_FILE=$(2) openroad -gui -no_init -threads $(NUM_CORES) flow/core/image.tcl && \
  { test -s $(CORE_BUILD)/$(2) || { echo "image: $(CORE_BUILD)/$(2) was not written"; exit 1; }; }

.PHONY: synth scan floorplan place stitch resize cts global_route route lead repair drive antenna final gds views hold image routed-image ci-place

synth:
	@mkdir -p $(CORE_BUILD)
	@[ -f $(CORE_SDC) ] || touch $(CORE_BUILD)/empty.sdc
	$(call content_stage,synth,$(CORE_RTL) flow/core/synth.tcl $(CORE_CONFIG),$(CORE_BUILD)/1_synth.odb,$(CORE_SYNTH))
	@grep -h "^CELL COUNT" $(CORE_LOGS)/1_2_yosys.log

scan: synth
	$(call content_stage,scan,$(CORE_BUILD)/1_synth.odb flow/core/scan.tcl $(CORE_CONFIG),$(CORE_BUILD)/1_scan.odb,$(call core_stage,scan,1_3_scan))

floorplan: scan
	$(call content_stage,floorplan,$(CORE_BUILD)/1_scan.odb flow/core/floorplan.tcl $(CORE_CONFIG),$(CORE_BUILD)/2_1_floorplan.odb,$(call core_stage,floorplan,2_1_floorplan))
	$(call content_stage,pins,$(CORE_BUILD)/2_1_floorplan.odb flow/core/pins.tcl $(CORE_CONFIG),$(CORE_BUILD)/2_2_pins.odb,$(call core_stage,pins,2_2_pins))
	$(call content_stage,pdn,$(CORE_BUILD)/2_2_pins.odb flow/core/pdn.tcl $(CORE_CONFIG),$(CORE_BUILD)/2_3_pdn.odb,$(call core_stage,pdn,2_3_pdn))

place: floorplan
	$(call content_stage,place,$(CORE_BUILD)/2_3_pdn.odb $(wildcard $(CORE_SDC)) flow/core/place.tcl $(CORE_CONFIG),$(CORE_BUILD)/3_place.odb,$(call core_stage,place,3_place))

# Scan chains are stitched by location once the cells are placed.
stitch: place
	$(call content_stage,stitch,$(CORE_BUILD)/3_place.odb flow/core/stitch.tcl $(CORE_CONFIG),$(CORE_BUILD)/3_2_stitch.odb,$(call core_stage,stitch,3_2_stitch))

resize: stitch
	$(call content_stage,resize,$(CORE_BUILD)/3_2_stitch.odb flow/core/open.tcl flow/core/resize.tcl $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/3_3_resize.odb,$(call core_stage,resize,3_3_resize))

cts: resize
	$(call content_stage,tree,$(CORE_BUILD)/3_3_resize.odb flow/core/open.tcl flow/core/cts.tcl flow/core/sram_paths.tcl flow/core/tree_balance.tcl $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/4_1_tree.odb,$(call route_stage,cts,4_1_tree))
	$(call content_stage,cts,$(CORE_BUILD)/4_1_tree.odb flow/core/open.tcl flow/core/cts_sram.tcl flow/core/sram_paths.tcl $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/4_cts.odb,$(call route_stage,cts_sram,4_2_cts))

# Hold in each mode and at each corner alone
HOLD_STEPS = func:fast func:slow capture:fast capture:slow shift:fast shift:slow
CORE_HOLD = ( previous=4_cts.odb; \
  for step in $(HOLD_STEPS); do \
    mode=$$(echo $$step | cut -d: -f1); corner=$$(echo $$step | cut -d: -f2); \
    $(ROUTE_ORFS) run HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_INPUT=$$previous HOLD_OUTPUT=4_3_hold_$${mode}_$$corner.odb \
      RUN_SCRIPT=$(abspath flow/core/hold.tcl) RUN_LOG_NAME_STEM=4_3_hold_$${mode}_$$corner || exit 1; \
    previous=4_3_hold_$${mode}_$$corner.odb; \
  done; cp $(CORE_BUILD)/$$previous $(CORE_BUILD)/4_5_hold.odb )

hold: cts
	$(call content_stage,hold,$(CORE_BUILD)/4_cts.odb flow/core/hold.tcl $(wildcard constraints/flambeau_core/*.sdc) $(CORE_CONFIG),$(CORE_BUILD)/4_5_hold.odb,$(CORE_HOLD))

global_route: hold
	$(call content_stage,global_route,$(CORE_BUILD)/4_5_hold.odb flow/core/open.tcl flow/core/global_route.tcl $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/5_1_grt.odb,$(call route_stage,global_route,5_1_grt))

route: global_route
	$(call content_stage,route,$(CORE_BUILD)/5_1_grt.odb flow/core/open.tcl flow/core/detail_route.tcl $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/5_2_route.odb,$(call route_stage,detail_route,5_2_route))

# The SRAM clock lead and the core tree's balance set again on the extracted
# routing, each round on the routing of the one before, until a round changes
# nothing (it then writes no database) or four have run
CORE_LEAD_ROUND = $(ROUTE_ORFS) run ECO_INPUT=$(1) \
  RUN_SCRIPT=$(abspath flow/core/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_extract_$(3) && \
  $(ROUTE_ORFS) run ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
  RUN_SCRIPT=$(abspath flow/core/lead.tcl) RUN_LOG_NAME_STEM=5_2_lead_$(3)
CORE_LEAD_ROUNDS = 4
CORE_LEAD = ( input=5_2_route.odb; round=1; \
  while true; do \
    rm -f $(CORE_BUILD)/5_2_lead_$$round.odb $(CORE_BUILD)/5_2_lead_$$round.changed; \
    $(call CORE_LEAD_ROUND,$$input,5_2_lead_$$round.odb,$$round) || exit 1; \
    changed=$$(cat $(CORE_BUILD)/5_2_lead_$$round.changed) || exit 1; \
    echo "lead: round $$round changed $$changed tree buffers and macro clocks"; \
    if [ -f $(CORE_BUILD)/5_2_lead_$$round.odb ]; then input=5_2_lead_$$round.odb; fi; \
    if [ "$$changed" -eq 0 ]; then break; fi; \
    if [ $$round -ge $(CORE_LEAD_ROUNDS) ]; then \
      echo "lead: round $$round still changed the clocks, and no further round runs"; break; fi; \
    round=$$((round + 1)); \
  done; \
  cp $(CORE_BUILD)/$$input $(CORE_BUILD)/5_2_lead.odb )

lead: route
	$(call content_stage,lead,$(CORE_BUILD)/5_2_route.odb flow/core/open.tcl flow/core/eco_extract.tcl flow/core/lead.tcl flow/core/sram_paths.tcl flow/core/tree_balance.tcl constraints/flambeau_core/func.sdc $(CORE_CONFIG),$(CORE_BUILD)/5_2_lead.odb,$(CORE_LEAD))

# Slew, capacitance and hold repaired on extracted parasitics of the routed
# database, and the touched nets routed again
CORE_ECO_ROUND = $(ROUTE_ORFS) run ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
  RUN_SCRIPT=$(abspath flow/core/eco_extract.tcl) RUN_LOG_NAME_STEM=5_3_extract_$(1) && \
  $(ROUTE_ORFS) run ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) \
  RUN_SCRIPT=$(abspath flow/core/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_$(1)
CORE_ECO = $(call CORE_ECO_ROUND,func,5_2_lead.odb,5_3_eco_func.odb) && \
  $(call CORE_ECO_ROUND,capture,5_3_eco_func.odb,5_3_eco.odb)

repair: lead
	$(call content_stage,eco,$(CORE_BUILD)/5_2_lead.odb flow/core/open.tcl flow/core/eco_extract.tcl flow/core/eco.tcl flow/core/hold_last.tcl $(wildcard constraints/flambeau_core/*.sdc) $(CORE_CONFIG),$(CORE_BUILD)/5_3_eco.odb,$(CORE_ECO))

# Drivers sized up on the extracted routing where the ECO's repeaters are too
# weak. Legalization moves cells beside the sized drivers and their nets are
# routed again, so each round judges the routing of the one before, until a
# round finds nothing to size (it then writes no database) or four have run.
# On the sixth route a single round left RG1's A_DIN[51] at 0.514 ns on the
# flow's extraction, above the round's own target of 0.446 ns, and sign-off
# read 0.570 ns there.
CORE_DRIVE_ROUND = $(ROUTE_ORFS) run ECO_INPUT=$(1) \
  RUN_SCRIPT=$(abspath flow/core/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_extract_$(3) && \
  $(ROUTE_ORFS) run ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
  RUN_SCRIPT=$(abspath flow/core/drive.tcl) RUN_LOG_NAME_STEM=5_4_drive_$(3)
CORE_DRIVE_ROUNDS = 4
CORE_DRIVE = ( input=5_3_eco.odb; round=1; \
  while true; do \
    rm -f $(CORE_BUILD)/5_4_drive_$$round.odb $(CORE_BUILD)/5_4_drive_$$round.sized; \
    $(call CORE_DRIVE_ROUND,$$input,5_4_drive_$$round.odb,$$round) || exit 1; \
    sized=$$(cat $(CORE_BUILD)/5_4_drive_$$round.sized) || exit 1; \
    echo "drive: round $$round sized $$sized drivers"; \
    if [ -f $(CORE_BUILD)/5_4_drive_$$round.odb ]; then input=5_4_drive_$$round.odb; fi; \
    if [ "$$sized" -eq 0 ]; then break; fi; \
    if [ $$round -ge $(CORE_DRIVE_ROUNDS) ]; then \
      echo "drive: round $$round still sized drivers, and no further round runs"; break; fi; \
    round=$$((round + 1)); \
  done; \
  cp $(CORE_BUILD)/$$input $(CORE_BUILD)/5_4_drive.odb )

drive: repair
	$(call content_stage,drive,$(CORE_BUILD)/5_3_eco.odb flow/core/open.tcl flow/core/eco_extract.tcl flow/core/drive.tcl constraints/flambeau_core/func.sdc $(CORE_CONFIG),$(CORE_BUILD)/5_4_drive.odb,$(CORE_DRIVE))

# Diodes beside the SRAM inputs whose routed metal and the macro's own ratio
# together come near the kit's antenna limit, and beside every other gate
# above 90% of it
CORE_ANTENNA = $(ROUTE_ORFS) run ECO_INPUT=5_4_drive.odb ECO_OUTPUT=5_5_antenna.odb \
  RUN_SCRIPT=$(abspath flow/core/antenna.tcl) RUN_LOG_NAME_STEM=5_5_antenna

antenna: drive
	$(call content_stage,antenna,$(CORE_BUILD)/5_4_drive.odb flow/core/open.tcl flow/core/antenna.tcl $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/5_5_antenna.odb,$(CORE_ANTENNA))

final: antenna
	$(call content_stage,final,$(CORE_BUILD)/5_5_antenna.odb flow/core/open.tcl flow/core/final.tcl flow/core/fill.json $(CORE_SDC) $(CORE_CONFIG),$(CORE_BUILD)/6_final.odb,$(call route_stage,final,6_final))

# GDS
# The layer properties file finds its LEF files relative to the DEF's folder,
# so it is generated beside the DEF. The SRAM LEFs name leaf cells of the bit
# array that have no GDS cell of their own, so those may stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = 1024x64 512x64 256x64 1024x32 512x32
SRAM_GDS = $(foreach size,$(SRAM_NAMES),$(SRAM_REF)/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
SRAM_LEF = $(foreach size,$(SRAM_NAMES),$(SRAM_REF)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
CORE_GDS = ( cd $(CORE_BUILD) && \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
    --output klayout.lyt --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF) \
    --reference-dir . --map-files $(PLATFORM_DIR)/sg13g2.map && \
  GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=flambeau_core -rd in_def=6_final.def \
    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
    -rd out_file=6_1_merged.gds -rd tech_file=klayout.lyt -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py > 6_gds.log 2>&1 || { tail -20 6_gds.log; exit 1; }; \
  klayout -b -r $(abspath flow/core/gds_fill.py) -rd design=flambeau_core \
    -rd input=6_1_merged.gds -rd output=6_final.gds >> 6_gds.log 2>&1 || { tail -20 6_gds.log; exit 1; }; \
  grep "^gds_fill:" 6_gds.log )

gds: final
	$(call content_stage,gds,$(CORE_BUILD)/6_final.def flow/core/gds_fill.py,$(CORE_BUILD)/6_final.gds,$(CORE_GDS))

# HAND-OFF VIEWS
# Liberty for each corner in a session of its own: the functional mode at every
# corner, and the test modes, whose registers all take clk_test, at the slow and
# fast corners that the chip times them at
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TEST_VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
CORE_TEST_SDC = $(dir $(CORE_SDC))shift.sdc $(dir $(CORE_SDC))capture.sdc
CORE_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(CORE_ORFS) run VIEW_MODE=func VIEW_CORNER=$(corner) \
  RUN_SCRIPT=$(abspath flow/core/views.tcl) RUN_LOG_NAME_STEM=7_views_$(corner) &&) \
  $(foreach mode,shift capture,$(foreach corner,$(TEST_VIEW_CORNERS),$(CORE_ORFS) run VIEW_MODE=$(mode) \
  VIEW_CORNER=$(corner) RUN_SCRIPT=$(abspath flow/core/views.tcl) RUN_LOG_NAME_STEM=7_views_$(mode)_$(corner) &&)) true

views: gds
	$(call content_stage,views,$(CORE_BUILD)/6_final.odb $(CORE_BUILD)/6_final.spef flow/core/views.tcl $(CORE_SDC) $(CORE_TEST_SDC),$(CORE_BUILD)/views/flambeau_core.lef,$(CORE_VIEWS))

image: place
	$(call content_stage,image,$(CORE_BUILD)/3_place.odb flow/core/image.tcl,$(CORE_BUILD)/placed.png,$(call CORE_IMAGE,3_place.odb,placed.png))

routed-image: final
	$(call content_stage,routed_image,$(CORE_BUILD)/6_final.odb flow/core/image.tcl,$(CORE_BUILD)/routed.png,$(call CORE_IMAGE,6_final.odb,routed.png))

# BLACK-LEVEL ECO
# The production revision is a set of patches in eco/, applied to a copy of
# the checkout, so the frozen tree and the database that it builds stay as
# they are. The copy's test cases are made again by its patched model.
ECO_BUILD = build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_CORE_BUILD = $(ECO_BUILD)/flambeau_core
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco eco-tree eco-synth

eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE) $(ECO_BUILD)/designs
	git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && python3 tests/cases/make_cases.py > $(abspath $(ECO_BUILD))/make_cases.log
	for level in flambeau_core flambeau_chip; do \
	  python3 scripts/eco_design.py $(ECO_TREE)/designs/$$level.json $(ECO_BUILD)/designs/$$level.json $(ECO_TREE) || exit 1; \
	done

# The patched RTL synthesized in full, which the ECO netlist is proved against
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth CORE_BUILD=$(ECO_CORE_BUILD) CORE_RTL_DIR=$(ECO_TREE)/rtl

# The ECO starts from the frozen partition's final database, so that is built
# first. The ECO partition, its GDS and views come from flow/eco/eco.mk. The chip
# is built again around the ECO partition with the same die, pads and placement.
.PHONY: eco-chip
eco:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-views eco-chip eco-image

eco-chip: eco-gds
	$(MAKE) --no-print-directory chip-synth chip-gds BUILD=$(ECO_BUILD) CORE_BUILD=$(ECO_CORE_BUILD)

# HAND-OFF
# What chip integration receives, for the frozen design and the ECO, gathered
# from the build folders with a manifest of sizes and checksums. The kit gives
# one extraction model, so each level has one SPEF for every corner.
HANDOFF = build/handoff
HANDOFF_LEVELS = frozen:build/flambeau_core:build/flambeau_chip eco:$(ECO_CORE_BUILD):$(ECO_BUILD)/flambeau_chip

.PHONY: handoff

handoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory chip-synth chip-gds chip-views
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory chip-views BUILD=$(ECO_BUILD) CORE_BUILD=$(ECO_CORE_BUILD)
	rm -rf $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
	  name=$${level%%:*}; core=$$(echo $$level | cut -d: -f2); chip=$${level##*:}; \
	  mkdir -p $(HANDOFF)/$$name/flambeau_core $(HANDOFF)/$$name/flambeau_chip || exit 1; \
	  cp $$chip/6_final.gds $(HANDOFF)/$$name/flambeau_chip/flambeau_chip.gds || exit 1; \
	  cp $$chip/6_final.v $(HANDOFF)/$$name/flambeau_chip/flambeau_chip.v || exit 1; \
	  cp $$chip/views/flambeau_chip.spef $(HANDOFF)/$$name/flambeau_chip/ || exit 1; \
	  for mode in func shift capture; do \
	    cp constraints/flambeau_chip/$$mode.sdc $(HANDOFF)/$$name/flambeau_chip/flambeau_chip_$$mode.sdc || exit 1; \
	    cp constraints/flambeau_core/$$mode.sdc $(HANDOFF)/$$name/flambeau_core/flambeau_core_$$mode.sdc || exit 1; \
	  done; \
	  cp $$core/views/flambeau_core.lef $$core/views/flambeau_core.v $$core/views/flambeau_core.spef \
	    $$core/views/flambeau_core_*.lib $(HANDOFF)/$$name/flambeau_core/ || exit 1; \
	done
	cp $(ECO_CORE_BUILD)/6_final.odb $(HANDOFF)/eco/flambeau_core/flambeau_core.odb
	cp $(ECO_BUILD)/flambeau_chip/6_final.odb $(HANDOFF)/eco/flambeau_chip/flambeau_chip.odb
	cp doc/pad_list.rst doc/integration.rst $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read file; do \
	  printf '%s  %12d  %s\n' "$$(sha256sum "$$file" | cut -d' ' -f1)" "$$(stat -c %s "$$file")" "$${file#./}"; \
	done > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# Without the SDC every endpoint is unconstrained, so CI fails.
ci-place:
	@[ -f $(CORE_SDC) ] || { echo "ci-place: $(CORE_SDC) does not exist"; exit 1; }
	$(MAKE) --no-print-directory stitch

-include flow/chip/chip.mk
-include flow/eco/eco.mk

-include scripts/check.mk

# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(CORE_BUILD)/6_final.v
SCAN_CHAINS ?= $(CORE_BUILD)/scan_chains.txt
SCAN_BUILD ?= $(CORE_BUILD)/scan_shift
.PHONY: scan-shift
scan-shift:
	tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)

$(CORE_BUILD)/2_3_pdn.odb:
	$(MAKE) --no-print-directory floorplan

# CI
# Function checks of both levels, the partition through global placement with
# its floorplan check, and the early constraint checks of both levels.
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-function ci-early

ci: ci-function ci-place check-floorplan ci-early

ci-function:
	signoff run signoff/flambeau_core.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_core_function
	signoff run signoff/flambeau_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chip_function
	$(MAKE) --no-print-directory eco-tree
	signoff run signoff/flambeau_core_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_core_eco_function
	signoff run signoff/flambeau_chip_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_chip_eco_function

# CI builds the partition only through placement, so the top's abstract
# comes from the stitched database.
ci-early: ci-place
	$(MAKE) --no-print-directory chip-place CORE_DATABASE=$(CORE_BUILD)/3_2_stitch.odb
	signoff run signoff/flambeau_core.toml --early $(CORE_BUILD)/3_2_stitch.odb --out $(SIGNOFF_OUT)/ci_core_early
	signoff run signoff/flambeau_chip.toml --early build/flambeau_chip/3_place.odb --out $(SIGNOFF_OUT)/ci_chip_early

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each, the
# project's own scripts and the hand-off folder. The runs hold the release
# bars unless SIGNOFF_FLAGS says otherwise, for example SIGNOFF_FLAGS=--record
# after a change that moves the figures.
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS = build/signoff_logs
.PHONY: signoff signoff-frozen signoff-eco-levels signoff-core signoff-chip signoff-scripts compare-builds

$(CORE_BUILD)/6_final.odb $(CORE_BUILD)/6_final.gds:
	$(MAKE) --no-print-directory views

# RELEASE ORDER
# A serial run takes about ten hours. The partition and the patched RTL's
# synthesis are built side by side, then the frozen chip. The frozen levels
# and the ECO then go on in two branches with build folders of their own, and
# each own script starts as soon as its inputs exist. A failure ends no branch.
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory eco-synth > $(SIGNOFF_LOGS)/eco_synth.log 2>&1 & synth=$$!; \
	  $(MAKE) --no-print-directory views > $(SIGNOFF_LOGS)/views.log 2>&1; views=$$?; \
	  wait $$synth && [ $$views -eq 0 ] || { tail -n 5 $(SIGNOFF_LOGS)/views.log $(SIGNOFF_LOGS)/eco_synth.log; exit 1; }
	$(MAKE) --no-print-directory chip-synth chip-gds chip-views > $(SIGNOFF_LOGS)/chip.log 2>&1 || { tail -n 5 $(SIGNOFF_LOGS)/chip.log; exit 1; }
	status=0; \
	  $(MAKE) --no-print-directory signoff-frozen > $(SIGNOFF_LOGS)/frozen.log 2>&1 & frozen=$$!; \
	  $(MAKE) --no-print-directory signoff-eco-levels > $(SIGNOFF_LOGS)/eco.log 2>&1 & eco=$$!; \
	  wait $$frozen || status=1; \
	  wait $$eco || status=1; \
	  $(MAKE) --no-print-directory handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 || status=1; \
	  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^CHAIN\|^SCAN\|checks failed\|^check-antenna:\|^handoff:" \
	    $(SIGNOFF_LOGS)/frozen.log $(SIGNOFF_LOGS)/eco.log $(SIGNOFF_LOGS)/handoff.log; \
	  exit $$status

# FROZEN LEVELS
# The chip's DRC with the kit's extra rules needs the partition's report, so
# the partition runs first. Its ir currents feed the electromigration script,
# and the chip's parasitics the flat timing. A chip's run took 22 GB, so the
# two chips' runs take turns on a lock.
FROZEN_EARLY_SCRIPTS = scan-shift check-reset check-utilization check-pad-list check-clock-skew check-build-lines

signoff-frozen:
	status=0; \
	  $(MAKE) --no-print-directory check-antenna & antenna=$$!; \
	  $(MAKE) --no-print-directory -k $(FROZEN_EARLY_SCRIPTS) & early=$$!; \
	  signoff run signoff/flambeau_core.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory check-electromigration & em=$$!; \
	  flock $(SIGNOFF_LOGS)/chip.lock signoff run signoff/flambeau_chip.toml -j 2 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory check-flat-timing || status=1; \
	  $(MAKE) --no-print-directory check-flat-timing FLAT_LIBERTY=kit || status=1; \
	  for job in $$antenna $$early $$em; do wait $$job || status=1; done; \
	  exit $$status

# THE ECO LEVELS
# The same checks on the ECO partition and the chip around it. The scan chains
# are the frozen design's, since the ECO adds no flip-flop.
ECO_SCRIPT_SETTINGS = SCAN_NETLIST=$(ECO_CORE_BUILD)/6_final.v SCAN_CHAINS=$(CORE_BUILD)/scan_chains.txt \
  SCAN_BUILD=$(ECO_CORE_BUILD)/scan_shift RESET_NETLIST=$(ECO_CORE_BUILD)/6_final.v \
  RESET_BUILD=$(ECO_BUILD)/reset_sim \
  UTILIZATION_DATABASES="$(CORE_BUILD)/2_1_floorplan.odb $(ECO_CORE_BUILD)/6_final.odb" \
  EM_DATABASE=$(ECO_CORE_BUILD)/6_final.odb EM_CURRENTS=build/signoff/flambeau_core_eco/ir \
  PAD_LIST_DATABASE=$(ECO_BUILD)/flambeau_chip/6_final.odb SKEW_DATABASE=$(ECO_CORE_BUILD)/6_final.odb \
  FLAT_CHIP_NETLIST=build/signoff/flambeau_chip_eco/layout/final.v \
  FLAT_CORE_NETLIST=build/signoff/flambeau_core_eco/layout/final.v \
  FLAT_CHIP_PARASITICS=build/signoff/flambeau_chip_eco/parasitics \
  FLAT_CORE_PARASITICS=build/signoff/flambeau_core_eco/parasitics \
  ANTENNA_GDS=$(ECO_BUILD)/flambeau_chip/6_final.gds ANTENNA_BUILD=$(ECO_BUILD)/antenna \
  BUILD_LINES_RTL=$(ECO_TREE)/rtl BUILD_LINES_CASES=$(ECO_TREE)/tests/cases BUILD_LINES_BUILD=$(ECO_BUILD)/build_lines

# The ECO chip's [frozen] table reads the frozen chip, which the release
# builds before this branch starts.
signoff-eco-levels:
	$(MAKE) --no-print-directory eco-views eco-chip eco-image
	status=0; \
	  $(MAKE) --no-print-directory check-eco-chip || status=1; \
	  $(MAKE) --no-print-directory check-antenna $(ECO_SCRIPT_SETTINGS) & antenna=$$!; \
	  $(MAKE) --no-print-directory -k $(FROZEN_EARLY_SCRIPTS) $(ECO_SCRIPT_SETTINGS) & early=$$!; \
	  signoff run signoff/flambeau_core_eco.toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory check-electromigration $(ECO_SCRIPT_SETTINGS) & em=$$!; \
	  flock $(SIGNOFF_LOGS)/chip.lock signoff run signoff/flambeau_chip_eco.toml -j 2 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory check-flat-timing $(ECO_SCRIPT_SETTINGS) || status=1; \
	  $(MAKE) --no-print-directory check-flat-timing $(ECO_SCRIPT_SETTINGS) FLAT_LIBERTY=kit || status=1; \
	  for job in $$antenna $$early $$em; do wait $$job || status=1; done; \
	  exit $$status

# TWO BUILDS OF ONE COMMIT
# Every stage database, GDS, netlist and SPEF of two build folders compared,
# with each build's time per stage, for example COMPARE_B=../second/build.
COMPARE_A ?= build
COMPARE_B ?=
COMPARE_OUT ?= build/compare
compare-builds:
	@test -n "$(COMPARE_B)" || { echo "compare-builds: COMPARE_B names no second build folder"; exit 1; }
	python3 scripts/compare_builds.py $(COMPARE_A) $(COMPARE_B) $(COMPARE_OUT)

# SINGLE RUNS
# One level or one set of scripts at a time, each building what it needs.
signoff-core: views
	signoff run signoff/flambeau_core.toml $(SIGNOFF_FLAGS)

signoff-chip: views
	$(MAKE) --no-print-directory chip-synth chip-gds
	signoff run signoff/flambeau_chip.toml -j 2 $(SIGNOFF_FLAGS)

signoff-scripts:
	$(MAKE) --no-print-directory -k $(FROZEN_EARLY_SCRIPTS) check-electromigration check-flat-timing check-antenna
	$(MAKE) --no-print-directory check-flat-timing FLAT_LIBERTY=kit

.PHONY: signoff-core-eco signoff-chip-eco signoff-scripts-eco check-flat-timing-eco

signoff-core-eco: eco
	signoff run signoff/flambeau_core_eco.toml $(SIGNOFF_FLAGS)

signoff-chip-eco: eco
	signoff run signoff/flambeau_chip_eco.toml -j 2 $(SIGNOFF_FLAGS)

# The ECO chip timed flat alone, for example with FLAT_LIBERTY=kit
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing $(ECO_SCRIPT_SETTINGS)

signoff-scripts-eco:
	$(MAKE) --no-print-directory -k $(FROZEN_EARLY_SCRIPTS) check-electromigration check-flat-timing check-antenna \
	  $(ECO_SCRIPT_SETTINGS)
	$(MAKE) --no-print-directory check-flat-timing $(ECO_SCRIPT_SETTINGS) FLAT_LIBERTY=kit
	$(MAKE) --no-print-directory check-eco-chip
