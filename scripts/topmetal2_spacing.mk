# TopMetal2 space beside wide lines, the kit's rule TM2.bR as its rule table
# states it, on the top's stream, which carries the partitions' own. The
# sign-off's kit DRC runs the kit's deck, whose TM2.bR misses two wide lines
# side by side (see the script's header); this check stands in for it.

TOPMETAL2_SPACING := build/topmetal2_spacing
topmetal2_spacing = klayout -b -r scripts/topmetal2_spacing.drc -rd input=build/urbania_tds/final.gds \
  -rd topcell=urbania_tds -rd threads=$(THREADS)

topmetal2-spacing:
	@mkdir -p $(TOPMETAL2_SPACING)
	$(topmetal2_spacing) -rd report=$(abspath $(TOPMETAL2_SPACING))/urbania_tds.lyrdb 2>&1 | tee $(TOPMETAL2_SPACING)/urbania_tds.txt

# The same check, with a 60 x 6 um TopMetal2 line added in memory 4 um beside a
# wide line, must find that one place.
topmetal2-spacing-fails:
	@mkdir -p $(TOPMETAL2_SPACING)
	@status=0; log=$$($(topmetal2_spacing) -rd report=$(abspath $(TOPMETAL2_SPACING))/defect.lyrdb -rd defect=true 2>&1) || status=$$?; \
	echo "$$log" | grep -E "^(FAIL|ok|      added|        at)" || true; \
	test $$status -ne 0 && echo "$$log" | grep -q "^      added a 60 x 6 um line" && \
	echo "$$log" | grep -q "^FAIL  TopMetal2 of urbania_tds: .*, 1 places under 5.0 um"
.PHONY: topmetal2-spacing topmetal2-spacing-fails
