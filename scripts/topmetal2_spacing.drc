# TopMetal2 space beside wide lines, as the kit's rule TM2.bR states it: a
# line wider than 5.0 um keeps 5.0 um from any other TopMetal2 over a
# parallel run of more than 50.0 um. The kit's own deck codes the rule as a
# separation against a copy of the wide lines with shielding on, so the
# copy of a wide line hides its neighbour and two wide lines are never
# compared. Here the comparison sees through the copy (transparent).
#
#   klayout -b -r scripts/topmetal2_spacing.drc -rd input=GDS -rd topcell=CELL
#     -rd report=LYRDB [-rd threads=N] [-rd defect=true]
#
# With defect=true a 60 x 6 um TopMetal2 line is added in memory 4 um beside
# a wide line, where nothing else lies within 10 um of it; the check must
# then find it. Prints "ok" or "FAIL" lines and exits non-zero on a miss, or
# when the layout, the cell or its TopMetal2 cannot be read.

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

def fail(message)
  puts "FAIL  #{message}"
  exit(1)
end

fail("no layout given (-rd input=)") unless $input && File.file?($input)
fail("no top cell given (-rd topcell=)") unless $topcell && !$topcell.empty?
fail("no report given (-rd report=)") unless $report && !$report.empty?
layout = RBA::Layout.new
layout.read($input)
fail("#{$input} has no cell #{$topcell}") unless layout.cell($topcell)

source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
deep
threads(($threads || 4).to_i)

topmetal2 = input(134, 0).not(input(27, 0))
if $defect == "true"
  dbu = layout.dbu
  wide = topmetal2.sized(-(WIDTH / 2).um).sized((WIDTH / 2).um)
  all = topmetal2.data.dup
  found = nil
  wide.data.each do |polygon|
    box = polygon.bbox
    next if box.width < 400 / dbu
    x0 = box.left + 200.0 / dbu
    x1 = x0 + 60.0 / dbu
    # above the line's top edge or below its bottom edge, where that edge is
    # straight over the whole 60 um
    [[box.top + 4.0 / dbu, RBA::Box.new(x0, box.top - 1.0 / dbu, x1, box.top)],
     [box.bottom - 10.0 / dbu, RBA::Box.new(x0, box.bottom, x1, box.bottom + 1.0 / dbu)]].each do |y0, inside|
      candidate = RBA::Box.new(x0, y0, x1, y0 + 6.0 / dbu)
      clearance = RBA::Region.new(candidate.enlarged(10.0 / dbu, 3.0 / dbu))
      if (RBA::Region.new(inside) - RBA::Region.new(polygon)).is_empty? && all.interacting(clearance).is_empty?
        found = candidate
        break
      end
    end
    break if found
  end
  fail("no room found for the added line") unless found
  puts format("      added a 60 x 6 um line at (%.2f, %.2f) um, 4 um beside a wide line", found.left * dbu, found.bottom * dbu)
  added = polygon_layer
  added.insert(found)
  topmetal2 = topmetal2 + added
end

shapes = topmetal2.count
fail("no TopMetal2 in #{$topcell}") if shapes == 0
merged = topmetal2.merged
wide = merged.sized(-(WIDTH / 2).um).sized((WIDTH / 2).um)
wide_count = wide.count
markers = merged.sep(wide, SPACE.um, projection_limits((RUN + 0.001).um, nil), transparent)
markers.output("TM2.bR", "Min. space beside a line wider than #{WIDTH} um, over a run of more than #{RUN} um, is #{SPACE} um")
# A gap between two wide lines is found from each side; each place counts once.
places = {}
markers.data.each do |pair|
  places[pair.bbox.to_s] ||= pair
end
count = places.size
status = count == 0 ? "ok   " : "FAIL "
puts "#{status} TopMetal2 of #{$topcell}: #{merged.count} shapes, #{wide_count} wider than #{WIDTH} um, " \
     "#{count} places under #{SPACE} um beside one over a run of more than #{RUN} um"
places.values.sort_by { |pair| [pair.bbox.center.x, pair.bbox.center.y] }.first(10).each do |pair|
  centre = pair.bbox.center
  puts format("        at (%.2f, %.2f) um, %.2f um apart over %.2f um", centre.x * layout.dbu, centre.y * layout.dbu,
              pair.distance * layout.dbu, [pair.first.length, pair.second.length].min * layout.dbu)
end
exit(count == 0 ? 0 : 1)
