# Own checks across both levels: flat timing, clock insertion and utilization

# signoff output folders of the two levels, and where the checks write
OWN_TOP ?= build/signoff/urbania_tds
OWN_BAND ?= build/signoff/tds_band
OWN_OUT ?= build/own_checks
OWN_JOBS ?= 3
OWN_DEFECT_STAGES ?= 8
own_levels := --top $(OWN_TOP) --band $(OWN_BAND) --jobs $(OWN_JOBS)

# Setup and hold in func, shift and bist at the slow and fast corners, with the
# partition's own netlist and parasitics in all four copies
flat-timing:
	scripts/flat_timing.sh $(own_levels) --out $(OWN_OUT)/flat_timing

# The same check on a copy of the functional SDC with clk cut to 3 ns must
# fail on setup in func at the slow corner, with that period read.
flat-timing-fails:
	@status=0; log=$$(scripts/flat_timing.sh $(own_levels) --out $(OWN_OUT)/flat_timing --defect 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|defect)" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL setup in func at slow_1p08V_125C" && \
	! echo "$$log" | grep -q "did not finish" && \
	grep -q "^clock clk *period 3.000 ns" $(OWN_OUT)/flat_timing/defect/func/slow_1p08V_125C/sta.log

# Insertion delay from clk to every register and memory clock pin, in every
# mode at the slow corner, against 5.1 ns
clock-insertion:
	scripts/clock_insertion.sh $(own_levels) --out $(OWN_OUT)/clock_insertion

# The same check on a copy of the top netlist with a chain of delay cells
# ahead of u_band2/clk must find that band's pins the latest and over the
# limit in every mode.
clock-insertion-fails:
	@status=0; log=$$(scripts/clock_insertion.sh $(own_levels) --out $(OWN_OUT)/clock_insertion --defect \
	  --defect-stages $(OWN_DEFECT_STAGES) 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|defect)" || true; \
	test $$status -ne 0 && ! echo "$$log" | grep -q "did not finish" && \
	test $$(echo "$$log" | grep -c "^FAIL [a-z]*: [0-9]* clock pins over .* at u_band2/") -eq 3

# Standard-cell utilization of both levels from their final databases
utilization:
	openroad -no_init -no_splash -exit -python scripts/utilization.py \
	  --output $(OWN_OUT)/utilization/summary.txt

# The same check on a copy of the partition's floorplan with its core cut to
# four fifths of its width must fail on the starting utilization, at the
# figure of that copy. No target here has a flow product as prerequisite,
# so that a check never starts a stage of the flow.
OWN_BAND_ODB ?= build/tds_band/eco.odb
OWN_BAND_FLOORPLAN ?= build/tds_band/floorplan.odb
utilization-fails:
	@for file in $(OWN_BAND_ODB) $(OWN_BAND_FLOORPLAN); do \
	  test -s $$file || { echo "FAIL no $$file"; exit 1; }; done
	@defect=$(OWN_OUT)/utilization/defect; \
	made=$$(openroad -no_init -no_splash -exit -python scripts/utilization_defect.py \
	  --floorplan $(OWN_BAND_FLOORPLAN) --output $$defect/floorplan.odb 2>&1) || { echo "$$made"; exit 1; }; \
	echo "$$made" | grep "^defect"; \
	figure=$$(echo "$$made" | sed -n 's/^defect starting utilization \([0-9.]*%\)$$/\1/p'); \
	test -n "$$figure" || { echo "FAIL no starting figure from the defect"; exit 1; }; \
	status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/utilization.py tds_band \
	  --database tds_band=$(OWN_BAND_ODB) --floorplan tds_band=$$defect/floorplan.odb \
	  --output $$defect/summary.txt 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|reading)|starting utilization" || true; \
	test $$status -ne 0 && ! echo "$$log" | grep -q "^PASS" && \
	test $$(echo "$$log" | grep -c "^FAIL") -eq 1 && \
	echo "$$log" | grep -qF "FAIL tds_band: starting utilization $$figure from $$defect/floorplan.odb"

.PHONY: flat-timing flat-timing-fails clock-insertion clock-insertion-fails utilization utilization-fails

# Reset-domain crossings of the top's final netlist, which is written from
# the ECO stage's database. The test inputs are held at 0.
reset_ties := --tie test_mode=0 --tie test_scan_enable=0 --tie test_mbist_mode=0
reset_cells := --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
reset_views = $(reset_cells) \
  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  --liberty $(1)/tds_band/routed/tds_band_typ.lib

# netlist of the top in build folder $(1), written to folder $(2)
define reset_netlist
	@test -s $(1)/urbania_tds/eco.odb || { echo "FAIL no $(1)/urbania_tds/eco.odb"; exit 1; }
	@mkdir -p $(2) && rm -f $(2)/urbania_tds.v $(2)/report.txt
	@echo "read_db $(1)/urbania_tds/eco.odb; write_verilog $(2)/urbania_tds.v" | \
	  openroad -no_init -no_splash -exit /dev/stdin > $(2)/netlist.log 2>&1 || \
	  { tail -3 $(2)/netlist.log; echo "FAIL no netlist from $(1)/urbania_tds/eco.odb"; exit 1; }
endef

reset-domains:
	$(call reset_netlist,build,$(OWN_OUT)/reset_domains)
	scripts/reset_domains.py --netlist $(OWN_OUT)/reset_domains/urbania_tds.v --top urbania_tds \
	  $(call reset_views,build) $(reset_ties) --report $(OWN_OUT)/reset_domains/report.txt

# The small netlists of tests/reset_domains must give their expected exit
# status (0 pass, 1 hazard, 2 unreadable), and a copy of the final netlist
# whose FIFO read-side flops are reset by pos_rst_n must fail on a crossing
# that leaves them under that reset.
reset_cases := blocked=0 single_stage=1 wrong_level=1 unknown_cell=2

reset-domains-fails:
	@mkdir -p $(OWN_OUT)/reset_domains/defect
	@for case in $(reset_cases); do \
	  name=$${case%=*}; expected=$${case#*=}; status=0; \
	  scripts/reset_domains.py --netlist tests/reset_domains/$$name.v --top rdc_$$name $(reset_cells) \
	    --tie test_mode=0 --report $(OWN_OUT)/reset_domains/defect/$$name.txt > /dev/null || status=$$?; \
	  echo "$$name: exit $$status (expected $$expected), $$(tail -1 $(OWN_OUT)/reset_domains/defect/$$name.txt)"; \
	  test $$status -eq $$expected || exit 1; \
	done
	$(call reset_netlist,build,$(OWN_OUT)/reset_domains/defect)
	scripts/reset_defect.py $(OWN_OUT)/reset_domains/defect/urbania_tds.v $(OWN_OUT)/reset_domains/defect/urbania_tds_defect.v
	@status=0; log=$$(scripts/reset_domains.py --netlist $(OWN_OUT)/reset_domains/defect/urbania_tds_defect.v \
	  --top urbania_tds $(call reset_views,build) $(reset_ties) \
	  --report $(OWN_OUT)/reset_domains/defect/report.txt 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|ERROR|HAZARD)" || true; \
	test $$status -eq 1 && \
	echo "$$log" | grep -Eq "^HAZARD u_pos_fifo\.rd_(bin|gray) -> [^ ]+ reset pos_rst_n:"

.PHONY: reset-domains reset-domains-fails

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
