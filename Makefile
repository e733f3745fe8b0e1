# Urbania-TDS implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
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
  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(partition_views_$(1))
global_place_inputs = build/$(1)/floorplan.odb constraints/$(1).func.sdc $(session) flow/lib/global_place.tcl \
  flow/$(1)/setup.tcl $(partition_views_$(1))
place_inputs = build/$(1)/global_place.odb constraints/$(1).func.sdc $(session) flow/lib/place.tcl \
  flow/$(1)/setup.tcl $(partition_views_$(1))
report_inputs = build/$(1)/place.odb constraints/$(1).func.sdc $(session) flow/lib/report.tcl \
  flow/$(1)/setup.tcl $(partition_views_$(1))
image_inputs = build/$(1)/place.odb $(session) flow/lib/image.tcl flow/$(1)/setup.tcl $(partition_views_$(1))

# The top reads the placed partition through its abstract and timing views.
partition_views_urbania_tds := build/tds_band/tds_band.lef build/tds_band/tds_band_slow.lib \
  build/tds_band/tds_band_typ.lib build/tds_band/tds_band_fast.lib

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

openroad = BLOCK=$(1) openroad -no_init -exit flow/lib/$(2).tcl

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

# Partition views for the top: the abstract from the placed database and
# one timing model per corner, each written in a session of its own.
abstract_inputs = build/tds_band/place.odb constraints/tds_band.func.sdc $(session) flow/lib/abstract.tcl \
  flow/tds_band/setup.tcl

build/tds_band/abstract.key: $(abstract_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(abstract_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/tds_band/tds_band_%.lib: build/tds_band/abstract.key
	$(call run_stage,tds_band,CORNER=$* $(call openroad,tds_band,abstract),abstract_$*)

build/tds_band/tds_band.lef: build/tds_band/tds_band_slow.lib
	@test -s $@

tds_band-abstract: $(partition_views_urbania_tds)
.PHONY: tds_band-abstract

# Partition back end after placement: scan, clock tree, routing, the stream
# and the views of the routed database. Each stage keys on its inputs as above.
scan_inputs = build/$(1)/place.odb $(session) flow/lib/scan.tcl flow/$(1)/setup.tcl
cts_inputs = build/$(1)/scan.odb constraints/$(1).func.sdc $(session) flow/lib/cts.tcl \
  flow/$(1)/setup.tcl flow/$(1)/clock.tcl
route_inputs = build/$(1)/cts.odb constraints/$(1).func.sdc $(session) flow/lib/route.tcl flow/$(1)/setup.tcl
gds_inputs = build/$(1)/final.def build/$(1)/final.odb
views_inputs = build/$(1)/final.odb constraints/$(1).func.sdc $(session) flow/lib/views.tcl flow/$(1)/setup.tcl
final_image_inputs = build/$(1)/final.odb $(session) flow/lib/final_image.tcl flow/$(1)/setup.tcl
$(foreach stage,scan cts route gds views final_image,$(eval $(call key_rule,tds_band,$(stage))))

build/tds_band/scan.odb: build/tds_band/scan.key
	$(call run_stage,tds_band,$(call openroad,tds_band,scan),scan)

build/tds_band/cts.odb: build/tds_band/cts.key
	$(call run_stage,tds_band,$(call openroad,tds_band,cts),cts)

build/tds_band/final.odb: build/tds_band/route.key
	$(call run_stage,tds_band,$(call openroad,tds_band,route),route)

build/tds_band/final.def: build/tds_band/final.odb
	@test -s $@

# The stream takes the kit's cell and memory layouts. KLayout finds the LEFs
# relative to the DEF's folder, so its technology file is written there.
kit_lefs := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
kit_gds := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds

build/tds_band/final.gds: build/tds_band/gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output build/tds_band/klayout.lyt --lef-files $(kit_lefs) --reference-dir build/tds_band \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	$(call run_stage,tds_band,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=tds_band -rd in_def=build/tds_band/final.def -rd in_files="$(kit_gds)" \
	  -rd seal_file="" -rd out_file=build/tds_band/final.gds -rd tech_file=build/tds_band/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,gds)
	@test -s $@

build/tds_band/routed/tds_band_%.lib: build/tds_band/views.key
	$(call run_stage,tds_band,CORNER=$* $(call openroad,tds_band,views),views_$*)

build/tds_band/routed/tds_band.lef: build/tds_band/routed/tds_band_slow.lib
	@test -s $@

build/tds_band/final.png: build/tds_band/final_image.key
	$(call run_stage,tds_band,QT_QPA_PLATFORM=offscreen BLOCK=tds_band openroad -no_init -no_splash -gui -exit flow/lib/final_image.tcl,final_image)

routed_views := build/tds_band/routed/tds_band.lef build/tds_band/routed/tds_band_slow.lib \
  build/tds_band/routed/tds_band_typ.lib build/tds_band/routed/tds_band_fast.lib
tds_band-scan: build/tds_band/scan.odb
tds_band-cts: build/tds_band/cts.odb
tds_band-route: build/tds_band/final.odb
tds_band-gds: build/tds_band/final.gds
tds_band-views: $(routed_views)
tds_band-final-image: build/tds_band/final.png

# the partition's whole sign-off on its routed database
tds_band-signoff: tds_band-gds tds_band-views
	signoff run signoff/tds_band.toml -j $(THREADS) --out build/signoff/tds_band_full
.PHONY: tds_band-scan tds_band-cts tds_band-route tds_band-gds tds_band-views tds_band-final-image tds_band-signoff

# levels
tds_band: tds_band-report tds_band-abstract tds_band-image
urbania_tds: urbania_tds-report urbania_tds-image
all: tds_band urbania_tds
.PHONY: tds_band urbania_tds all

# What continuous integration builds: the partition through global placement
# and legalization, and the top through synthesis.
ci-place: tds_band-place urbania_tds-synth
.PHONY: ci-place

# The README's test command. The function checks of both levels (bench and
# mutants) run beside the flow; then the early sign-off of each level and the
# floorplan check.
ci:
	@mkdir -p build/ci
	signoff lock
	signoff run signoff/tds_band.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_tds_band \
	  > build/ci/tds_band.function.log 2>&1 & band=$$!; \
	signoff run signoff/urbania_tds.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_urbania_tds \
	  > build/ci/urbania_tds.function.log 2>&1 & top=$$!; \
	status=0; \
	$(MAKE) ci-place THREADS=4 || status=1; \
	if [ $$status = 0 ]; then \
	  signoff run signoff/tds_band.toml --early build/tds_band/place.odb -j 2 --out build/signoff/ci_tds_band_early || status=1; \
	  signoff run signoff/urbania_tds.toml --early build/urbania_tds/synth.v -j 2 --out build/signoff/ci_urbania_tds_early || status=1; \
	  openroad -no_init -no_splash -exit -python scripts/check_floorplan.py tds_band || status=1; \
	fi; \
	wait $$band || status=1; \
	cat build/ci/tds_band.function.log; \
	wait $$top || status=1; \
	cat build/ci/urbania_tds.function.log; \
	exit $$status
.PHONY: ci

# floorplan and scan targets of the placed levels
check-floorplan: build/tds_band/place.odb build/urbania_tds/place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py tds_band
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py urbania_tds

# The same check, with one memory of the placed partition turned the wrong
# way round in memory only, must fail on that memory's orientation.
check-floorplan-fails: build/tds_band/place.odb
	@status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  tds_band --flip-memory 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|      turned)|failed$$" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL .*its pins face the channel"
.PHONY: check-floorplan check-floorplan-fails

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

# Scan shift through every chain of the stitched partition netlist (Verilator)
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
