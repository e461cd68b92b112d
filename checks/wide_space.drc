source($input, $topcell)
report("wide line spacing", $report)
deep
threads(($threads || 1).to_i)

# LAYER, WIDTH OVER, SPACE, PARALLEL RUN OVER (um)
RULES = [
  ["M1.e", 8, 0.30, 0.22, 1.0], ["M1.f", 8, 10.0, 0.60, 10.0],
  ["M2.e", 10, 0.39, 0.24, 1.0], ["M2.f", 10, 10.0, 0.60, 10.0],
  ["M3.e", 30, 0.39, 0.24, 1.0], ["M3.f", 30, 10.0, 0.60, 10.0],
  ["M4.e", 50, 0.39, 0.24, 1.0], ["M4.f", 50, 10.0, 0.60, 10.0],
  ["M5.e", 67, 0.39, 0.24, 1.0], ["M5.f", 67, 10.0, 0.60, 10.0],
  ["TM2.bR", 134, 5.0, 5.0, 50.0],
]

# WIDE AGAINST WIDE
# The kit's rules measure all of a layer against its wide part, which finds a wide line beside a
# narrow one but never two wide lines side by side, so the wide parts are measured against each other.
RULES.each do |name, number, width, space, run|
  wide = input(number, 0).sized(-width.um / 2).sized(width.um / 2)
  wide.space(space.um, projection_limits(run.um + 0.001.um, nil)).output(name,
    "#{name} between two lines over #{width} um wide: #{space} um over a parallel run over #{run} um")
end
