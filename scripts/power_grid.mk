# Merged IR drop and current density of the top and partition grids

POWER_GRID_PYTHON ?= python3
POWER_GRID_ARGS ?=
power_grid = $(POWER_GRID_PYTHON) scripts/power_grid.py --threads 3 $(POWER_GRID_ARGS)
power_grid_fails := build/power_grid/fails

power-grid:
	$(power_grid) --out build/power_grid

# Three spoiled inputs, each of which must fail for its own reason: one TopVia2
# cut left under a tap must leave that tap under its share of the rail's current
# (the other taps take its load over, so no via or drop limit is reached: run
# top-route-12), ten times the load must exceed the drop limit on both rails,
# and a partition lifted off the top's TopMetal2 must leave load that reaches
# no tap.
power-grid-fails:
	@mkdir -p $(power_grid_fails)
	@status=0; $(power_grid) --defect tap-vias --out $(power_grid_fails)/tap-vias \
	  > $(power_grid_fails)/tap-vias.log 2>&1 || status=$$?; \
	grep -E "^(defect|FAIL)" $(power_grid_fails)/tap-vias.log || true; \
	tap=$$(sed -n 's/^defect: .* tap at \([0-9.]*\) um$$/\1/p' $(power_grid_fails)/tap-vias.log); \
	test $$status -eq 1 && test -n "$$tap" && \
	grep -q "^FAIL VDD tap south x=$$tap carries" $(power_grid_fails)/tap-vias.log
	@status=0; $(power_grid) --defect heavy-load --out $(power_grid_fails)/heavy-load \
	  > $(power_grid_fails)/heavy-load.log 2>&1 || status=$$?; \
	grep -E "^FAIL" $(power_grid_fails)/heavy-load.log || true; \
	test $$status -eq 1 && grep -q "^FAIL VDD drop " $(power_grid_fails)/heavy-load.log && \
	  grep -q "^FAIL VSS drop " $(power_grid_fails)/heavy-load.log
	@status=0; $(power_grid) --defect lift-band --out $(power_grid_fails)/lift-band \
	  > $(power_grid_fails)/lift-band.log 2>&1 || status=$$?; \
	grep -E "^(defect|FAIL)" $(power_grid_fails)/lift-band.log || true; \
	test $$status -eq 2 && grep -q "^FAIL cannot run: VDD: .* of load reaches no tap" $(power_grid_fails)/lift-band.log
	@echo "power-grid-fails: every spoiled input failed for its own reason"
.PHONY: power-grid power-grid-fails
