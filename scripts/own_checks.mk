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

# The same check on a truncated copy of the partition's database must stop
# on it as unreadable. No target here has a flow product as prerequisite,
# so that a check never starts a stage of the flow.
utilization-fails:
	@test -s build/tds_band/eco.odb || { echo "FAIL no build/tds_band/eco.odb to copy"; exit 1; }
	@mkdir -p $(OWN_OUT)/utilization/defect
	@head -c 1000000 build/tds_band/eco.odb > $(OWN_OUT)/utilization/defect/final.odb
	@status=0; log=$$(openroad -no_init -no_splash -exit -python scripts/utilization.py tds_band \
	  --database tds_band=$(OWN_OUT)/utilization/defect/final.odb \
	  --output $(OWN_OUT)/utilization/defect/summary.txt 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|reading)|is invalid" || true; \
	test $$status -ne 0 && ! echo "$$log" | grep -q "^PASS" && \
	echo "$$log" | grep -q "odb file $(OWN_OUT)/utilization/defect/final.odb is invalid"

.PHONY: flat-timing flat-timing-fails clock-insertion clock-insertion-fails utilization utilization-fails
