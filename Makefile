# Urbania-TDS implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Thread counts. A level's layout repeats exactly only at a fixed thread
# count, so each level is pinned to the count of its runs of record: the
# partition at 8 threads, the top at 12. THREADS sets the sign-off command's
# jobs and the own checks.
THREADS ?= 12
THREADS_tds_band ?= 8
THREADS_urbania_tds ?= 12
export THREADS

# kit and flow platform, where this machine keeps them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
export TMPDIR := /tmp

LEVELS := tds_band urbania_tds
STAGES := synth floorplan global_place place report image

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Inputs of each stage. A stage reruns when the content of any of them
# changes, since its key file is rewritten only then.
session := flow/lib/kit.tcl flow/lib/open.tcl
synth_inputs = designs/$(1).json $(call rtl_files,$(1)) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl
floorplan_inputs = build/$(1)/synth.v constraints/$(1).func.sdc $(session) flow/lib/floorplan.tcl \
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/check_straps.tcl) $(partition_views_$(1))
global_place_inputs = build/$(1)/floorplan.odb constraints/$(1).func.sdc $(session) flow/lib/global_place.tcl \
  flow/lib/scan_swap.tcl   flow/$(1)/setup.tcl $(partition_views_$(1))
place_inputs = build/$(1)/global_place.odb constraints/$(1).func.sdc $(session) flow/lib/place.tcl \
  flow/$(1)/setup.tcl $(partition_views_$(1))
report_inputs = build/$(1)/place.odb constraints/$(1).func.sdc $(session) flow/lib/report.tcl \
  flow/$(1)/setup.tcl $(partition_views_$(1))
image_inputs = build/$(1)/place.odb $(session) flow/lib/image.tcl flow/$(1)/setup.tcl $(partition_views_$(1))

# The top reads the routed partition through its abstract and timing views.
routed_views := build/tds_band/routed/tds_band.lef build/tds_band/routed/tds_band_slow.lib \
  build/tds_band/routed/tds_band_typ.lib build/tds_band/routed/tds_band_fast.lib
partition_views_urbania_tds := $(routed_views)

product_synth := synth.v
product_floorplan := floorplan.odb
product_global_place := global_place.odb
product_place := place.odb
product_report := reports/summary.txt
product_image := place.png

# Each run appends its wall time to reports/runtime.txt.
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@start=$$(date +%s); \
	$(2) 2>&1 | tee build/$(1)/logs/$(3).log; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt
endef

openroad = BLOCK=$(1) THREADS=$(THREADS_$(1)) openroad -no_init -exit flow/lib/$(2).tcl

define key_rule
build/$(1)/$(2).key: $$(call $(2)_inputs,$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(call $(2)_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call key_rule,$(level),$(stage)))))

define level_rules
build/$(1)/synth.v: build/$(1)/synth.key
	$$(call run_stage,$(1),BLOCK=$(1) yosys -q -l build/$(1)/logs/synth.yosys.log -c flow/lib/synth.tcl,synth)

build/$(1)/floorplan.odb: build/$(1)/floorplan.key
	$$(call run_stage,$(1),$$(call openroad,$(1),floorplan),floorplan)

build/$(1)/global_place.odb: build/$(1)/global_place.key
	$$(call run_stage,$(1),$$(call openroad,$(1),global_place),global_place)

build/$(1)/place.odb: build/$(1)/place.key
	$$(call run_stage,$(1),$$(call openroad,$(1),place),place)

build/$(1)/reports/summary.txt: build/$(1)/report.key
	$$(call run_stage,$(1),$$(call openroad,$(1),report),report)

build/$(1)/place.png: build/$(1)/image.key
	$$(call run_stage,$(1),QT_QPA_PLATFORM=offscreen BLOCK=$(1) openroad -no_init -no_splash -gui -exit flow/lib/image.tcl,image)

$(foreach stage,$(STAGES),$(1)-$(stage): build/$(1)/$(product_$(stage))
)
.PHONY: $(foreach stage,$(STAGES),$(1)-$(stage))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Back end after placement: scan, clock tree, routing, the stream, and the
# partition's views of its routed database. Each stage keys on its inputs as above.
# The top balances its chains against the partition's, whose lengths its
# scan stage reads from the partition's chain report.
scan_inputs = build/$(1)/place.odb $(session) flow/lib/scan.tcl flow/$(1)/setup.tcl $(partition_views_$(1)) \
  $(partition_chains_$(1))
partition_chains_urbania_tds := build/tds_band/reports/scan_chains.txt
cts_inputs = build/$(1)/scan.odb constraints/$(1).func.sdc $(session) flow/lib/cts.tcl \
  flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(partition_views_$(1))
route_inputs = build/$(1)/cts.odb constraints/$(1).func.sdc $(session) flow/lib/route.tcl flow/$(1)/setup.tcl \
  $(wildcard flow/$(1)/routing.tcl flow/$(1)/supply_grid.tcl) $(partition_views_$(1))
# The stream, the views and the picture are made from the ECO stage's result,
# once its timing in every mode has been read.
gds_inputs = build/$(1)/eco.def build/$(1)/eco.odb build/$(1)/reports/eco_modes.txt $(stream_views_$(1))
views_inputs = build/$(1)/eco.odb build/$(1)/reports/eco_modes.txt constraints/$(1).func.sdc $(session) \
  flow/lib/views.tcl flow/lib/antenna_lef.tcl flow/$(1)/setup.tcl $(partition_views_$(1))
final_image_inputs = build/$(1)/eco.odb $(session) flow/lib/final_image.tcl flow/$(1)/setup.tcl $(partition_views_$(1))
$(foreach level,$(LEVELS),$(foreach stage,scan cts route gds final_image,$(eval $(call key_rule,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call key_rule,$(level),views)))

# The stream takes the kit's cell and memory layouts, and at the top the
# partition's own stream. KLayout finds the LEFs relative to the DEF's
# folder, so its technology file is written there.
kit_lef_dir := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
kit_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
line_ram := RM_IHPSG13_2P_1024x32_c2_bm_bist
log_ram := RM_IHPSG13_1P_64x64_c2_bm_bist
stream_lefs_tds_band := $(kit_lef_dir)/sg13g2_tech.lef $(kit_lef_dir)/sg13g2_stdcell.lef $(kit_sram)/lef/$(line_ram).lef
stream_gds_tds_band := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(kit_sram)/gds/$(line_ram).gds
stream_lefs_urbania_tds := $(kit_lef_dir)/sg13g2_tech.lef $(kit_lef_dir)/sg13g2_stdcell.lef $(kit_sram)/lef/$(log_ram).lef \
  $(abspath build/tds_band/routed/tds_band.lef)
stream_gds_urbania_tds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(kit_sram)/gds/$(log_ram).gds \
  $(abspath build/tds_band/final.gds)
stream_views_urbania_tds := build/tds_band/final.gds build/tds_band/routed/tds_band.lef

define back_end_rules
build/$(1)/scan.odb: build/$(1)/scan.key
	$$(call run_stage,$(1),$$(call openroad,$(1),scan),scan)

build/$(1)/reports/scan_chains.txt: build/$(1)/scan.odb
	@test -s $$@

build/$(1)/cts.odb: build/$(1)/cts.key
	$$(call run_stage,$(1),$$(call openroad,$(1),cts),cts)

build/$(1)/final.odb: build/$(1)/route.key
	$$(call run_stage,$(1),$$(call openroad,$(1),route),route)

build/$(1)/final.def: build/$(1)/final.odb
	@test -s $$@

build/$(1)/final.gds: build/$(1)/gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(stream_lefs_$(1)) --reference-dir build/$(1) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	$$(call run_stage,$(1),GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/eco.def -rd in_files="$(stream_gds_$(1))" \
	  -rd seal_file="" -rd out_file=build/$(1)/final.gds -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,gds)
	@test -s $$@

build/$(1)/final.png: build/$(1)/final_image.key
	$$(call run_stage,$(1),QT_QPA_PLATFORM=offscreen BLOCK=$(1) openroad -no_init -no_splash -gui -exit flow/lib/final_image.tcl,final_image)

$(1)-scan: build/$(1)/scan.odb
$(1)-cts: build/$(1)/cts.odb
$(1)-route: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds
$(1)-final-image: build/$(1)/final.png
.PHONY: $(1)-scan $(1)-cts $(1)-route $(1)-gds $(1)-final-image
endef
$(foreach level,$(LEVELS),$(eval $(call back_end_rules,$(level))))

# Views of each routed level: an abstract, a timing model and extracted
# parasitics per corner (each corner in a session of its own), the netlist.
define view_rules
build/$(1)/routed/$(1)_%.lib: build/$(1)/views.key
	$$(call run_stage,$(1),CORNER=$$* $$(call openroad,$(1),views),views_$$*)

build/$(1)/routed/$(1)_%.spef: build/$(1)/routed/$(1)_%.lib
	@test -s $$@

build/$(1)/routed/$(1).lef build/$(1)/routed/$(1).v build/$(1)/routed/$(1).spef build/$(1)/routed/$(1).sdc: \
  build/$(1)/routed/$(1)_slow.lib
	@test -s $$@

$(1)-views: $(foreach view,$(1).lef $(1).v $(1).spef $(1).sdc $(foreach corner,slow typ fast,$(1)_$(corner).lib \
  $(1)_$(corner).spef),build/$(1)/routed/$(view))

# Port arcs of each corner's model against the level's flat timing on
# sign-off's own extraction, in the model's constraints and in every mode
$(1)-view-arcs: $(1)-views
	signoff run signoff/$(1).toml --only parasitics -j $(THREADS_$(1)) --out build/$(1)/view_arcs/signoff
	scripts/view_arcs.sh --level $(1) --jobs $(THREADS_$(1)) --signoff build/$(1)/view_arcs/signoff \
	  --out build/$(1)/view_arcs
.PHONY: $(1)-views $(1)-view-arcs
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Timing ECO on a routed level: repair and a metal and placement patch,
# routed again, when setup or hold misses its mark. It writes eco.odb and
# eco.def, copies of the routed result when nothing needs fixing.
eco_inputs = build/$(1)/final.odb build/$(1)/final.def constraints/$(1).func.sdc $(session) flow/lib/eco.tcl \
  flow/lib/eco_rounds.sh \
  flow/$(1)/setup.tcl $(partition_views_$(1))
$(foreach level,$(LEVELS),$(eval $(call key_rule,$(level),eco)))
eco_modes_inputs = build/$(1)/eco.odb $(foreach mode,func shift bist,constraints/$(1).$(mode).sdc) $(session) \
  flow/lib/eco_modes.tcl flow/$(1)/setup.tcl $(partition_views_$(1))
$(foreach level,$(LEVELS),$(eval $(call key_rule,$(level),eco_modes)))
define eco_rules
build/$(1)/eco.odb: build/$(1)/eco.key
	$$(call run_stage,$(1),flow/lib/eco_rounds.sh $(1) $(THREADS_$(1)),eco)

build/$(1)/eco.def: build/$(1)/eco.odb
	@test -s $$@
endef

define eco_modes_rules
# each mode with its own constraints, on the ECO's extraction
build/$(1)/reports/eco_modes.txt: build/$(1)/eco_modes.key
	@rm -f $$@
	$$(call run_stage,$(1),MODE=func $$(call openroad,$(1),eco_modes),eco_func)
	$$(call run_stage,$(1),MODE=shift $$(call openroad,$(1),eco_modes),eco_shift)
	$$(call run_stage,$(1),MODE=bist $$(call openroad,$(1),eco_modes),eco_bist)
	grep -H "^worst" build/$(1)/reports/eco_func.rpt build/$(1)/reports/eco_shift.rpt build/$(1)/reports/eco_bist.rpt > $$@.tmp
	mv $$@.tmp $$@

$(1)-eco: build/$(1)/reports/eco_modes.txt
.PHONY: $(1)-eco
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call eco_modes_rules,$(level))))

# the partition's whole sign-off on its routed database
tds_band-signoff: tds_band-gds tds_band-views
	signoff run signoff/tds_band.toml -j $(THREADS) --record
.PHONY: tds_band-signoff

# Hand-off views of both levels: GDS, abstract, a Liberty model per corner,
# netlist, extracted parasitics, stand-alone constraints of every mode and
# corner, and the pin order of each edge.
handoff_views = $(foreach level,$(LEVELS),$(foreach view,$(level).lef $(level).v $(level).sdc $(foreach corner,slow typ fast,$(level)_$(corner).lib $(level)_$(corner).spef),build/$(level)/routed/$(view)))
handoff: $(foreach level,$(LEVELS),$(level)-gds $(level)-views)
	@rm -rf build/handoff
	@mkdir -p build/handoff
	cp $(handoff_views) build/handoff/
	for level in $(LEVELS); do cp build/$$level/final.gds build/handoff/$$level.gds; done
	for level in $(LEVELS); do for mode in func shift bist; do for corner in slow typ fast; do \
	  log=build/handoff/$$level.$$mode.$$corner.sdc.log; \
	  BLOCK=$$level MODE=$$mode CORNER=$$corner OUT=build/handoff openroad -no_init -exit scripts/handoff_sdc.tcl \
	    > $$log 2>&1 || { cat $$log; exit 1; }; \
	done; done; done
	rm -f build/handoff/*.sdc.log
	for level in $(LEVELS); do python3 scripts/pin_order.py build/$$level/routed/$$level.lef build/handoff; done
	scripts/handoff_manifest.sh build/handoff > build/handoff/MANIFEST.txt
	@cat build/handoff/MANIFEST.txt
.PHONY: handoff

# The whole sign-off: each level from its sources to GDS and views and the
# sign-off command on it with its figures recorded, the partition first, so
# that a level whose layout stops still leaves the other's sign-off. Then,
# with both levels built, the hand-off views and the project's own checks,
# each also on its bad input. A built level with no row in signoff/pending
# then runs the release bars. The target fails if any step failed or could
# not run.
OWN_CHECKS := four-state scan-shift scan-shift-top flat-timing clock-insertion utilization power-grid bist-netlist peak-window reset-domains \
  topmetal2-spacing
signoff:
	@status=0; built=""; \
	for level in $(LEVELS); do \
	  if $(MAKE) $$level-gds $$level-views; then \
	    built="$$built $$level"; \
	    signoff run signoff/$$level.toml -j $(THREADS) --record || status=1; \
	  else \
	    echo "SIGNOFF NOT RUN for $$level: its layout or views could not be built (see the make output above)"; \
	    status=1; \
	  fi; \
	done; \
	if [ "$$built" = " $(LEVELS)" ]; then \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) -k $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) || status=1; \
	else \
	  echo "HAND-OFF AND OWN CHECKS NOT RUN: they need both levels, and only$${built:- none} built"; \
	fi; \
	for level in $$built; do \
	  if grep -q "^$$level:" signoff/pending; then echo "$$level has open rows in signoff/pending: no release run"; \
	  else signoff run signoff/$$level.toml -j $(THREADS) --release || status=1; fi; \
	done; \
	exit $$status
.PHONY: signoff

# levels
tds_band: tds_band-report tds_band-image
urbania_tds: urbania_tds-report urbania_tds-image
all: tds_band urbania_tds
.PHONY: tds_band urbania_tds all

# What continuous integration builds: the partition through global placement
# and legalization, and the top through synthesis.
ci-place: tds_band-place urbania_tds-synth
.PHONY: ci-place

# The README's test command. The function checks of both levels (bench,
# coverage, which joined at RTL freeze, and mutants) run beside the bench at
# both lanes settings and the flow; then the early sign-off of each level and
# the floorplan check.
ci:
	@mkdir -p build/ci
	signoff lock
	signoff run signoff/tds_band.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tds_band \
	  > build/ci/tds_band.function.log 2>&1 & band=$$!; \
	signoff run signoff/urbania_tds.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_urbania_tds \
	  > build/ci/urbania_tds.function.log 2>&1 & top=$$!; \
	status=0; \
	$(MAKE) bench-lanes || status=1; \
	$(MAKE) ci-place THREADS=4 THREADS_tds_band=4 THREADS_urbania_tds=4 || status=1; \
	if [ $$status = 0 ]; then \
	  signoff run signoff/tds_band.toml --early build/tds_band/place.odb -j 2 --out build/signoff/ci_tds_band_early || status=1; \
	  signoff run signoff/urbania_tds.toml --early build/urbania_tds/synth.v -j 2 --out build/signoff/ci_urbania_tds_early || status=1; \
	  openroad -no_init -no_splash -exit -python scripts/check_floorplan.py tds_band || status=1; \
	  openroad -no_init -no_splash -exit -python scripts/check_grid_geometry.py tds_band || status=1; \
	fi; \
	wait $$band || status=1; \
	cat build/ci/tds_band.function.log; \
	wait $$top || status=1; \
	cat build/ci/urbania_tds.function.log; \
	exit $$status
.PHONY: ci

# floorplan and scan targets of the placed levels
check-floorplan: build/tds_band/place.odb build/urbania_tds/place.odb build/urbania_tds/reports/scan_chains.txt
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py tds_band
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py urbania_tds

# The top's chain item, given a copy of its scan report in which the flops
# that balancing gave the partition chains all sit on chain 16, must fail.
check-floorplan-chains-fails: build/urbania_tds/place.odb build/urbania_tds/reports/scan_chains.txt
	@mkdir -p build/check_floorplan
	awk '$$2 !~ /test_scan_out/ && $$1 < 16 { $$1 = 16 } { print }' build/urbania_tds/reports/scan_chains.txt \
	  > build/check_floorplan/unbalanced_chains.txt
	@status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/check_floorplan.py urbania_tds \
	  --chains build/check_floorplan/unbalanced_chains.txt 2>&1) || status=$$?; \
	echo "$$log" | grep -E "chains within|failed$$" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL  clk chains within 10%"

# The same check, with one memory of the placed partition turned the wrong
# way round in memory only, must fail on that memory's orientation.
check-floorplan-fails: build/tds_band/place.odb
	@status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  tds_band --flip-memory 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|      turned)|failed$$" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL .*its pins face the channel"

# The same check, with two pins of the partition's edge swapped in memory
# only, must fail on that edge's pin order.
check-floorplan-pins-fails: build/tds_band/place.odb
	@status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  tds_band --swap-pins 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|      swapped)|failed$$" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL .* edge pins in the order"
.PHONY: check-floorplan check-floorplan-fails check-floorplan-chains-fails check-floorplan-pins-fails

# Supply grid geometry of both floorplans: TopVia2 cut spacing, signal pins
# against supply shapes, and the two nets' spacing on the top metals.
check-grid: build/tds_band/floorplan.odb build/urbania_tds/floorplan.odb
	openroad -no_init -no_splash -exit -python scripts/check_grid_geometry.py tds_band
	openroad -no_init -no_splash -exit -python scripts/check_grid_geometry.py urbania_tds

# The same check, with a TopVia2 cut added 1 um beside another in memory,
# must find that pair.
check-grid-fails: build/urbania_tds/floorplan.odb
	@status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/check_grid_geometry.py urbania_tds \
	  --defect 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|ok|      added)|failed$$" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL .* 1 pairs overlapping"
.PHONY: check-grid check-grid-fails

# Four-state simulation of the top from reset, in which no output may be unknown
four-state:
	scripts/four_state.sh

# The same check on a copy of the RTL whose skid buffer count in sensor_pipe has lost its
# reset must find senK_ready unknown.
four-state-fails:
	@status=0; log=$$(scripts/four_state.sh --defect 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^[<>] | is unknown$$| unknown in |^FATAL|^FAIL|^PASS" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^sen0_ready unknown in "
.PHONY: four-state four-state-fails

# constraints and taps of a placed level, ahead of routing
early-%: build/%/place.odb
	signoff run signoff/$*.toml --early build/$*/place.odb

clean-%:
	rm -rf build/$*
.PHONY: clean-% FORCE
FORCE:

# Scan shift through every chain of the partition's final netlist (Verilator)
scan-shift:
	scripts/scan_shift.sh

# The same check on a copy of the netlist in which one flop of chain 1 scans its
# own Q must find that chain looping and its output silent.
scan-shift-fails:
	@status=0; log=$$(scripts/scan_shift.sh --defect 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|chain 1 )" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL chain 1 reaches .* a second time" && \
	echo "$$log" | grep -q "^FAIL chain 1 has no traced length, and no marker came out"
.PHONY: scan-shift scan-shift-fails

# the project's own checks of the final layouts
include $(wildcard scripts/*.mk)
