# M2 and M3 gaps under the kit's 18 nm at every edge, and M2 and M3 wire
# ends under the kit's 31 nm end to end
#
# The kit's M2.S.1 and M3.S.1 allow no gap under 18 nm between two edges of
# the layer, and its rules for shorter edges ask for more, so a gap under
# 18 nm breaks the kit's rules whatever the edges' lengths. Such gaps are
# measured corner to corner as well (Euclidean), inside a polygon (notches)
# and between polygons, on the merged layer (M2.S.1, M3.S.1).
#
# The kit's M2.S.4-5 and M3.S.4-5 ask for 31 nm between two facing edges
# of 24 nm or less: the technology LEF's ENDTOEND 0.031 for two wire ends,
# which the LEF asks only beside a parallel edge. Every end of an 18 nm
# wire is such an edge. Edges of 24 nm or less are measured against each
# other where their projections overlap (M2.S.4-5, M3.S.4-5).
#
# The flow's deck keeps from each of these rules only the markers that
# touch no edge of other lengths, which drops a wire's end facing another
# wire from S.1 and every pair of wire ends from S.4-5; this deck keeps
# them. It leaves M2.S.2, S.3, S.6 and M3.S.2, S.3, S.6 to the flow's deck
# and the router.
#
# It runs on the whole die, in deep (hierarchical) mode:
#   klayout -b -r scripts/checks/metal_space.drc -rd input=GDS -rd top_cell=TOP \
#     -rd report=OUT.lyrdb [-rd counts=OUT.txt] [-rd threads=N]
# scripts/checks/metal_space.py runs it and judges the report. The same file
# serves as an own deck of the sign-off command (decks.own), which gives
# input, top_cell and report.
source($input, $top_cell)
report("M2 and M3 gaps under 18 nm at every edge, and wire ends under 31 nm", $report)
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

# Edges of at most 24 nm: the upper bound of with_length is not included,
# so it lies half a database unit above 24 nm
m2.edges.with_length(0, 24.nm + 0.5 * dbu).space(31.nm, projection).output("M2.S.4-5", "M2.S.4-5: two facing M2 edges of 24 nm or less under 31 nm apart")
m3.edges.with_length(0, 24.nm + 0.5 * dbu).space(31.nm, projection).output("M3.S.4-5", "M3.S.4-5: two facing M3 edges of 24 nm or less under 31 nm apart")

if $counts
  File.open($counts, "a") { |f| f.puts("done") }
end
