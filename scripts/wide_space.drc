# =============================================================================
# wide_space.drc : metal space beside wide lines (M1.e to TM2.bR)
# =============================================================================
#
# The kit's rules that give a larger space beside a wide line, over a
# parallel run (SG13G2 Layout Rules, sections 5.16, 5.17 and 5.25), with the
# values of the kit's rule table:
#
#   M1.e         0.22 um beside a Metal1 line wider than 0.3 um, over 1 um
#   M1.f         0.60 um beside a Metal1 line wider than 10 um, over 10 um
#   M2.e - M5.e  0.24 um beside a line wider than 0.39 um, over 1 um
#   M2.f - M5.f  0.60 um beside a line wider than 10 um, over 10 um
#   TM2.bR       5.0 um beside a TopMetal2 line wider than 5 um, over 50 um,
#                outside inductor regions
#
# The kit's deck writes each as one separation check between the metal and
# its own wide part. In KLayout 0.30.8 that check finds a narrow line beside
# a wide one but not two wide lines, since each of them lies on both
# layers. Here the wide lines' space to each other is checked as a space,
# and the deck's separation check is kept for narrow lines beside wide ones.
#
# Usage: klayout -b -r wide_space.drc -rd input=IN.gds -rd top=TOP
#        -rd report=OUT.lyrdb [-rd threads=N]
# Each rule prints its first 20 markers of each kind and one line
# "wide_space: RULE N markers"; the last line is "wide_space: N markers in
# all" once every rule has run.

source($input, $top)
report("Metal space beside wide lines", $report)
deep
threads(($threads || 2).to_i)

# name, layer, space, width, parallel run (um)
rules = [["M1.e", 8, 0.22, 0.3, 1.0], ["M1.f", 8, 0.6, 10.0, 10.0]]
[[2, 10], [3, 30], [4, 50], [5, 67]].each do |number, layer|
  rules << ["M#{number}.e", layer, 0.24, 0.39, 1.0]
  rules << ["M#{number}.f", layer, 0.6, 10.0, 10.0]
end
rules << ["TM2.bR", 134, 5.0, 5.0, 50.0]

inductor = input(27, 0)
unit     = dbu
total    = 0
rules.each do |name, layer, space, width, run|
  metal = input(layer, 0)
  raise "no shape on layer #{layer}/0 under #{$top}" if metal.is_empty?
  metal  = metal.not(inductor) if name == "TM2.bR"
  # Lines wider than the width: what survives sizing in and out by half of it.
  wide   = metal.sized(-(width / 2.0).um).sized((width / 2.0).um)
  limits = projection_limits((run + 0.001).um, nil)
  pairs  = [["wide", wide.space(space.um, limits)], ["beside", metal.sep(wide, space.um, limits)]]
  count  = 0
  pairs.each do |kind, found|
    found.output("#{name}.#{kind}", "#{name}: a line less than #{space} um #{kind == 'wide' ? 'from another' : 'beside one'} " \
                 "wider than #{width} um over more than #{run} um")
    shown = 0
    found.data.each do |pair|
      next if shown >= 20
      shown += 1
      box = pair.bbox
      puts format("wide_space: %s.%s from (%.2f, %.2f) to (%.2f, %.2f)", name, kind,
                  box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
    end
    count += found.count
  end
  puts "wide_space: #{name} #{count} markers"
  total += count
end
puts "wide_space: #{total} markers in all"
