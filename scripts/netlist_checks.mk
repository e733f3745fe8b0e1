# Checks on the final netlists of both levels. The netlists default to the
# sign-off exports. A database given as BAND_DATABASE or TOP_DATABASE is
# written out as a netlist instead, for the scan shift check.
BAND_NETLIST ?= build/signoff/tds_band/layout/final.v
TOP_NETLIST ?= build/signoff/urbania_tds/layout/final.v
BAND_DATABASE ?=
TOP_DATABASE ?=
BAND_CHAINS ?= build/tds_band/reports/scan_chains.txt
TOP_CHAINS ?= build/urbania_tds/reports/scan_chains.txt
export BAND_NETLIST TOP_NETLIST BAND_DATABASE TOP_DATABASE BAND_CHAINS TOP_CHAINS

# Memory BIST of all 18 memories on the top netlist with the partition netlist
# linked under its four instances (Verilator)
bist-netlist:
	scripts/bist_netlist.sh

# The same run on copies in which one cell of u_band2's line memory 1, and then
# one of log B, is stuck at 0. Each run must report exactly its own memory.
bist-netlist-fails:
	@status=0; log=$$(scripts/bist_netlist.sh --fault 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(fault run|BIST done|FAIL|PASS)" || true; \
	found=$$(echo "$$log" | grep -E "^(fault run|BIST done|FAIL|PASS)" | sed -E \
	  -e 's/^fault run: stuck bit in memory ([0-9]+) .*/run \1/' -e 's/^BIST done .*/done/' \
	  -e 's/^FAIL memory ([0-9]+) \([^)]*\), (.*)/fail \1 \2/' -e 's/^FAIL BIST reports failing memories$$/end/' \
	  -e 's/^(FAIL|PASS) .*/other/' | tr '\n' ' ' || true); \
	test $$status -ne 0 && test "$$found" = "run 9 done fail 9 BIST_FAIL bit set run 17 done fail 17 BIST_FAIL bit set end "

# Scan shift through all 20 chains of the top with the partition netlist
# linked under its four instances
scan-shift-top:
	scripts/scan_shift.sh --top

# The same check on a copy of the top netlist in which one flop of chain 17
# scans its own Q must find that chain looping and its output silent.
scan-shift-top-fails:
	@status=0; log=$$(scripts/scan_shift.sh --top --defect 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|PASS|chain 17 )" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^FAIL chain 17 reaches .* a second time" && \
	echo "$$log" | grep -q "^FAIL chain 17 has no traced length, and no marker came out"

.PHONY: bist-netlist bist-netlist-fails scan-shift-top scan-shift-top-fails
