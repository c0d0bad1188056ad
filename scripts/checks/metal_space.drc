# M2 and M3 gaps under the kit's 18 nm, at every edge
#
# The kit's M2.S.1 and M3.S.1 allow no gap under 18 nm between two edges of
# the layer, and its rules for shorter edges (S.2 to S.6) ask for more, so
# a gap under 18 nm breaks the kit's rules whatever the edges' lengths. The
# flow's deck drops every marker that touches an edge of 36 nm or less from
# its 18 nm checks, which leaves out a wire's end facing another wire; this
# deck keeps them. Gaps are measured corner to corner as well (Euclidean),
# inside a polygon (notches) and between polygons, on the merged layer.
#
# It runs on the whole die, in deep (hierarchical) mode:
#   klayout -b -r scripts/checks/metal_space.drc -rd input=GDS -rd top_cell=TOP \
#     -rd report=OUT.lyrdb [-rd counts=OUT.txt] [-rd threads=N]
# scripts/checks/metal_space.py runs it and judges the report. The same file
# serves as an own deck of the sign-off command (decks.own), which gives
# input, top_cell and report.
source($input, $top_cell)
report("M2 and M3 gaps under 18 nm at every edge", $report)
deep
threads(($threads || "4").to_i)

m2 = input(20, 0)
m3 = input(30, 0)

if $counts
  File.open($counts, "w") do |f|
    f.puts("M2 shapes #{m2.hier_count}")
    f.puts("M3 shapes #{m3.hier_count}")
  end
end

m2.space(18.nm, euclidian).output("M2.S.1", "M2.S.1: two M2 edges under 18 nm apart, at any edge length")
m3.space(18.nm, euclidian).output("M3.S.1", "M3.S.1: two M3 edges under 18 nm apart, at any edge length")

if $counts
  File.open($counts, "a") { |f| f.puts("done") }
end
