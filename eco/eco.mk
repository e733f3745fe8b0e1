# Release 1.1: the position-reset ECO on release 1.0's routed top

# Release 1.0, whose routed top is the ECO's start
base_commit := 52d46c95a1538ac65fa21679d6ac4ff5477e93fd

# sources of 1.1
# The frozen RTL, bench, model and vectors stay as released. The ECO's
# changes to them are patches, applied here to a copy that the design
# descriptions name.
eco_patches := eco/rtl.patch $(sort $(wildcard eco/bench*.patch))
eco_src_inputs := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*/*)) $(eco_patches)

build/eco/src.key: $(eco_src_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_src_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/eco/src/done: build/eco/src.key
	rm -rf build/eco/src
	mkdir -p build/eco/src
	cp -r rtl tb model tests build/eco/src/
	for patch in $(eco_patches); do patch -s -p1 -d build/eco/src < $$patch; done
	@touch $@

build/eco/src/%: build/eco/src/done
	@test -s $@

eco-src: build/eco/src/done
.PHONY: eco-src

# the base: release 1.0's own files and flow in a build folder of their own
build/base/src/Makefile:
	rm -rf build/base/src
	mkdir -p build/base/src build/base/build
	git archive $(base_commit) | tar -x -C build/base/src
	ln -sfn ../build build/base/src/build

base_top := build/base/build/urbania_tds
build/base/build/urbania_tds/eco.odb build/base/build/urbania_tds/eco.def &: build/base/src/Makefile FORCE
	$(MAKE) -C build/base/src urbania_tds-eco

base: $(base_top)/eco.odb
.PHONY: base

# the ECO on the base's routed database
position_eco_inputs := $(base_top)/eco.odb $(base_top)/eco.def eco/position_reset.tcl eco/supply_grid.tcl constraints/urbania_tds.func.sdc \
  $(session) flow/lib/eco.tcl flow/urbania_tds/setup.tcl $(routed_views)
$(eval $(call key_rule,urbania_tds,position_eco))

build/urbania_tds/eco.odb: build/urbania_tds/position_eco.key
	$(call run_stage,urbania_tds,BLOCK=urbania_tds THREADS=$(THREADS_urbania_tds) openroad -no_init -exit eco/position_reset.tcl,position_eco)

build/urbania_tds/eco.def: build/urbania_tds/eco.odb
	@test -s $@

# The workload's peak window: every line memory reads, every lane and the
# output run at the full rate between the bench's window bounds.
peak-window:
	scripts/peak_window.sh

# Taken on past the steady state, the same window must fail.
peak-window-fails:
	@status=0; scripts/peak_window.sh --defect > build/peak_window/defect.txt 2>&1 || status=$$?; \
	grep "^FAIL" build/peak_window/defect.txt | head -3; \
	test $$status -eq 1 && grep -q "^FAIL u_band0 memory 0 reads in" build/peak_window/defect.txt
.PHONY: peak-window peak-window-fails
