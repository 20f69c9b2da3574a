# =============================================================================
# topmetal2_wide_space.drc : TopMetal2 space beside wide lines (TM2.bR)
# =============================================================================
#
# The kit's rule TM2.bR: TopMetal2 lines of which at least one is wider than
# 5.0 um keep 5.0 um apart where they run side by side for more than 50.0 um,
# outside inductor regions (SG13G2 Layout Rules, section 5.25).
#
# The kit's deck writes the rule as one separation check between TopMetal2
# and its own wide part. In KLayout 0.30.8 that check finds a narrow line
# beside a wide one but not two wide lines, since each of them lies on both
# layers. Here the wide lines' space to each other is checked as a space,
# and the deck's separation check is kept for narrow lines beside wide ones.
#
# Usage: klayout -b -r topmetal2_wide_space.drc -rd input=IN.gds -rd top=TOP
#        -rd report=OUT.lyrdb
# The last line printed is "topmetal2_wide_space: N markers" once the check
# has run to its end.

source($input, $top)
report("TopMetal2 space beside wide lines", $report)
deep

space_um  = 5.0
width_um  = 5.0
run_um    = 50.0

topmetal2 = input(134, 0)
inductor  = input(27, 0)
if topmetal2.is_empty?
  raise "no TopMetal2 drawing shape under #{$top}"
end

checked = topmetal2.not(inductor)
# Lines wider than 5.0 um: what survives sizing in and out by half of it.
wide    = checked.sized(-(width_um / 2.0).um).sized((width_um / 2.0).um)
limits  = projection_limits((run_um + 0.001).um, nil)

wide_pairs   = wide.space(space_um.um, limits)
narrow_pairs = checked.sep(wide, space_um.um, limits)

wide_pairs.output("TM2.bR.wide", "TM2.bR: two TopMetal2 lines wider than #{width_um} um " \
                  "less than #{space_um} um apart over more than #{run_um} um")
narrow_pairs.output("TM2.bR.beside", "TM2.bR: a TopMetal2 line less than #{space_um} um " \
                    "beside one wider than #{width_um} um over more than #{run_um} um")

unit = dbu
[["wide", wide_pairs], ["beside", narrow_pairs]].each do |name, pairs|
  pairs.data.each do |pair|
    box = pair.bbox
    puts format("topmetal2_wide_space: TM2.bR.%s from (%.2f, %.2f) to (%.2f, %.2f)", name,
                box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
  end
end
puts "topmetal2_wide_space: #{wide_pairs.count + narrow_pairs.count} markers"
