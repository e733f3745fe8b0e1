# The top's bench at 4 and 2 interpolator lanes

BENCH_LANES_OUT ?= build/bench_lanes
BENCH_LANES_SOURCES ?= .

# Every run of the design file's bench at both lanes settings. BENCH_LANES_SOURCES takes the RTL
# from another tree, such as an earlier release, with this checkout's bench and vectors.
bench-lanes:
	scripts/bench_lanes.sh --sources $(BENCH_LANES_SOURCES) --out $(BENCH_LANES_OUT)

.PHONY: bench-lanes
