# Modes, port budgets and power of the 1.125 GHz top, which its release and its ECO level share
[[mode]]
name = "func"
sdc = ["constraints/rxdsp.sdc"]
vars = { RXDSP_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp.sdc"]
vars = { RXDSP_GRADE = "1125" }

# Shift-mode budgets: the functional ports keep their func delays under the 10 ns shift clock.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power feed
# Bumps of 16 um stand in columns over the tiles' centre lines, on every second pair of M9 straps,
# VDD and VSS in turn every 27 um down each column (60 bumps a rail), each VSS row midway between
# two VSS M8 straps. Each bump feeds its strap at three points under the pad. M8 and M9 are 2 and
# 4 um wide in this grade (flow/top/grade_1125.tcl). The drop rests on the tiles' power, whose
# SRAM part is the specification's estimate of 2 mW for each SRAM, so it is an estimate too.
[power]
# Each tile adds the power of the grade's own tile sign-off (22.139 mW at TT in run T10, at 888 ps),
# so that its current enters the top's grid at the tile's M6 pins.
macro_mw.rxdsp_tile = 22.14
# written by scripts/bump_sources.py --pattern columns from build/rxdsp_1125/final.def
sources.VDD = [
    ["M9", 31.680, 31.48], ["M9", 31.680, 37.48], ["M9", 31.680, 43.48], ["M9", 74.880, 31.48],
    ["M9", 74.880, 37.48], ["M9", 74.880, 43.48], ["M9", 118.080, 31.48], ["M9", 118.080, 37.48],
    ["M9", 118.080, 43.48], ["M9", 161.280, 31.48], ["M9", 161.280, 37.48], ["M9", 161.280, 43.48],
    ["M9", 204.480, 31.48], ["M9", 204.480, 37.48], ["M9", 204.480, 43.48], ["M9", 247.680, 31.48],
    ["M9", 247.680, 37.48], ["M9", 247.680, 43.48], ["M9", 290.880, 31.48], ["M9", 290.880, 37.48],
    ["M9", 290.880, 43.48], ["M9", 334.080, 31.48], ["M9", 334.080, 37.48], ["M9", 334.080, 43.48],
    ["M9", 377.280, 31.48], ["M9", 377.280, 37.48], ["M9", 377.280, 43.48], ["M9", 420.480, 31.48],
    ["M9", 420.480, 37.48], ["M9", 420.480, 43.48], ["M9", 463.680, 31.48], ["M9", 463.680, 37.48],
    ["M9", 463.680, 43.48], ["M9", 506.880, 31.48], ["M9", 506.880, 37.48], ["M9", 506.880, 43.48],
    ["M9", 31.680, 85.48], ["M9", 31.680, 91.48], ["M9", 31.680, 97.48], ["M9", 74.880, 85.48],
    ["M9", 74.880, 91.48], ["M9", 74.880, 97.48], ["M9", 118.080, 85.48], ["M9", 118.080, 91.48],
    ["M9", 118.080, 97.48], ["M9", 161.280, 85.48], ["M9", 161.280, 91.48], ["M9", 161.280, 97.48],
    ["M9", 204.480, 85.48], ["M9", 204.480, 91.48], ["M9", 204.480, 97.48], ["M9", 247.680, 85.48],
    ["M9", 247.680, 91.48], ["M9", 247.680, 97.48], ["M9", 290.880, 85.48], ["M9", 290.880, 91.48],
    ["M9", 290.880, 97.48], ["M9", 334.080, 85.48], ["M9", 334.080, 91.48], ["M9", 334.080, 97.48],
    ["M9", 377.280, 85.48], ["M9", 377.280, 91.48], ["M9", 377.280, 97.48], ["M9", 420.480, 85.48],
    ["M9", 420.480, 91.48], ["M9", 420.480, 97.48], ["M9", 463.680, 85.48], ["M9", 463.680, 91.48],
    ["M9", 463.680, 97.48], ["M9", 506.880, 85.48], ["M9", 506.880, 91.48], ["M9", 506.880, 97.48],
    ["M9", 31.680, 139.48], ["M9", 31.680, 145.48], ["M9", 31.680, 151.48], ["M9", 74.880, 139.48],
    ["M9", 74.880, 145.48], ["M9", 74.880, 151.48], ["M9", 118.080, 139.48], ["M9", 118.080, 145.48],
    ["M9", 118.080, 151.48], ["M9", 161.280, 139.48], ["M9", 161.280, 145.48], ["M9", 161.280, 151.48],
    ["M9", 204.480, 139.48], ["M9", 204.480, 145.48], ["M9", 204.480, 151.48], ["M9", 247.680, 139.48],
    ["M9", 247.680, 145.48], ["M9", 247.680, 151.48], ["M9", 290.880, 139.48], ["M9", 290.880, 145.48],
    ["M9", 290.880, 151.48], ["M9", 334.080, 139.48], ["M9", 334.080, 145.48], ["M9", 334.080, 151.48],
    ["M9", 377.280, 139.48], ["M9", 377.280, 145.48], ["M9", 377.280, 151.48], ["M9", 420.480, 139.48],
    ["M9", 420.480, 145.48], ["M9", 420.480, 151.48], ["M9", 463.680, 139.48], ["M9", 463.680, 145.48],
    ["M9", 463.680, 151.48], ["M9", 506.880, 139.48], ["M9", 506.880, 145.48], ["M9", 506.880, 151.48],
    ["M9", 31.680, 193.48], ["M9", 31.680, 199.48], ["M9", 31.680, 205.48], ["M9", 74.880, 193.48],
    ["M9", 74.880, 199.48], ["M9", 74.880, 205.48], ["M9", 118.080, 193.48], ["M9", 118.080, 199.48],
    ["M9", 118.080, 205.48], ["M9", 161.280, 193.48], ["M9", 161.280, 199.48], ["M9", 161.280, 205.48],
    ["M9", 204.480, 193.48], ["M9", 204.480, 199.48], ["M9", 204.480, 205.48], ["M9", 247.680, 193.48],
    ["M9", 247.680, 199.48], ["M9", 247.680, 205.48], ["M9", 290.880, 193.48], ["M9", 290.880, 199.48],
    ["M9", 290.880, 205.48], ["M9", 334.080, 193.48], ["M9", 334.080, 199.48], ["M9", 334.080, 205.48],
    ["M9", 377.280, 193.48], ["M9", 377.280, 199.48], ["M9", 377.280, 205.48], ["M9", 420.480, 193.48],
    ["M9", 420.480, 199.48], ["M9", 420.480, 205.48], ["M9", 463.680, 193.48], ["M9", 463.680, 199.48],
    ["M9", 463.680, 205.48], ["M9", 506.880, 193.48], ["M9", 506.880, 199.48], ["M9", 506.880, 205.48],
    ["M9", 31.680, 247.48], ["M9", 31.680, 253.48], ["M9", 31.680, 259.48], ["M9", 74.880, 247.48],
    ["M9", 74.880, 253.48], ["M9", 74.880, 259.48], ["M9", 118.080, 247.48], ["M9", 118.080, 253.48],
    ["M9", 118.080, 259.48], ["M9", 161.280, 247.48], ["M9", 161.280, 253.48], ["M9", 161.280, 259.48],
    ["M9", 204.480, 247.48], ["M9", 204.480, 253.48], ["M9", 204.480, 259.48], ["M9", 247.680, 247.48],
    ["M9", 247.680, 253.48], ["M9", 247.680, 259.48], ["M9", 290.880, 247.48], ["M9", 290.880, 253.48],
    ["M9", 290.880, 259.48], ["M9", 334.080, 247.48], ["M9", 334.080, 253.48], ["M9", 334.080, 259.48],
    ["M9", 377.280, 247.48], ["M9", 377.280, 253.48], ["M9", 377.280, 259.48], ["M9", 420.480, 247.48],
    ["M9", 420.480, 253.48], ["M9", 420.480, 259.48], ["M9", 463.680, 247.48], ["M9", 463.680, 253.48],
    ["M9", 463.680, 259.48], ["M9", 506.880, 247.48], ["M9", 506.880, 253.48], ["M9", 506.880, 259.48],
]
sources.VSS = [
    ["M9", 26.680, 4.48], ["M9", 26.680, 10.48], ["M9", 26.680, 16.48], ["M9", 69.880, 4.48],
    ["M9", 69.880, 10.48], ["M9", 69.880, 16.48], ["M9", 113.080, 4.48], ["M9", 113.080, 10.48],
    ["M9", 113.080, 16.48], ["M9", 156.280, 4.48], ["M9", 156.280, 10.48], ["M9", 156.280, 16.48],
    ["M9", 199.480, 4.48], ["M9", 199.480, 10.48], ["M9", 199.480, 16.48], ["M9", 242.680, 4.48],
    ["M9", 242.680, 10.48], ["M9", 242.680, 16.48], ["M9", 285.880, 4.48], ["M9", 285.880, 10.48],
    ["M9", 285.880, 16.48], ["M9", 329.080, 4.48], ["M9", 329.080, 10.48], ["M9", 329.080, 16.48],
    ["M9", 372.280, 4.48], ["M9", 372.280, 10.48], ["M9", 372.280, 16.48], ["M9", 415.480, 4.48],
    ["M9", 415.480, 10.48], ["M9", 415.480, 16.48], ["M9", 458.680, 4.48], ["M9", 458.680, 10.48],
    ["M9", 458.680, 16.48], ["M9", 501.880, 4.48], ["M9", 501.880, 10.48], ["M9", 501.880, 16.48],
    ["M9", 26.680, 58.48], ["M9", 26.680, 64.48], ["M9", 26.680, 70.48], ["M9", 69.880, 58.48],
    ["M9", 69.880, 64.48], ["M9", 69.880, 70.48], ["M9", 113.080, 58.48], ["M9", 113.080, 64.48],
    ["M9", 113.080, 70.48], ["M9", 156.280, 58.48], ["M9", 156.280, 64.48], ["M9", 156.280, 70.48],
    ["M9", 199.480, 58.48], ["M9", 199.480, 64.48], ["M9", 199.480, 70.48], ["M9", 242.680, 58.48],
    ["M9", 242.680, 64.48], ["M9", 242.680, 70.48], ["M9", 285.880, 58.48], ["M9", 285.880, 64.48],
    ["M9", 285.880, 70.48], ["M9", 329.080, 58.48], ["M9", 329.080, 64.48], ["M9", 329.080, 70.48],
    ["M9", 372.280, 58.48], ["M9", 372.280, 64.48], ["M9", 372.280, 70.48], ["M9", 415.480, 58.48],
    ["M9", 415.480, 64.48], ["M9", 415.480, 70.48], ["M9", 458.680, 58.48], ["M9", 458.680, 64.48],
    ["M9", 458.680, 70.48], ["M9", 501.880, 58.48], ["M9", 501.880, 64.48], ["M9", 501.880, 70.48],
    ["M9", 26.680, 112.48], ["M9", 26.680, 118.48], ["M9", 26.680, 124.48], ["M9", 69.880, 112.48],
    ["M9", 69.880, 118.48], ["M9", 69.880, 124.48], ["M9", 113.080, 112.48], ["M9", 113.080, 118.48],
    ["M9", 113.080, 124.48], ["M9", 156.280, 112.48], ["M9", 156.280, 118.48], ["M9", 156.280, 124.48],
    ["M9", 199.480, 112.48], ["M9", 199.480, 118.48], ["M9", 199.480, 124.48], ["M9", 242.680, 112.48],
    ["M9", 242.680, 118.48], ["M9", 242.680, 124.48], ["M9", 285.880, 112.48], ["M9", 285.880, 118.48],
    ["M9", 285.880, 124.48], ["M9", 329.080, 112.48], ["M9", 329.080, 118.48], ["M9", 329.080, 124.48],
    ["M9", 372.280, 112.48], ["M9", 372.280, 118.48], ["M9", 372.280, 124.48], ["M9", 415.480, 112.48],
    ["M9", 415.480, 118.48], ["M9", 415.480, 124.48], ["M9", 458.680, 112.48], ["M9", 458.680, 118.48],
    ["M9", 458.680, 124.48], ["M9", 501.880, 112.48], ["M9", 501.880, 118.48], ["M9", 501.880, 124.48],
    ["M9", 26.680, 166.48], ["M9", 26.680, 172.48], ["M9", 26.680, 178.48], ["M9", 69.880, 166.48],
    ["M9", 69.880, 172.48], ["M9", 69.880, 178.48], ["M9", 113.080, 166.48], ["M9", 113.080, 172.48],
    ["M9", 113.080, 178.48], ["M9", 156.280, 166.48], ["M9", 156.280, 172.48], ["M9", 156.280, 178.48],
    ["M9", 199.480, 166.48], ["M9", 199.480, 172.48], ["M9", 199.480, 178.48], ["M9", 242.680, 166.48],
    ["M9", 242.680, 172.48], ["M9", 242.680, 178.48], ["M9", 285.880, 166.48], ["M9", 285.880, 172.48],
    ["M9", 285.880, 178.48], ["M9", 329.080, 166.48], ["M9", 329.080, 172.48], ["M9", 329.080, 178.48],
    ["M9", 372.280, 166.48], ["M9", 372.280, 172.48], ["M9", 372.280, 178.48], ["M9", 415.480, 166.48],
    ["M9", 415.480, 172.48], ["M9", 415.480, 178.48], ["M9", 458.680, 166.48], ["M9", 458.680, 172.48],
    ["M9", 458.680, 178.48], ["M9", 501.880, 166.48], ["M9", 501.880, 172.48], ["M9", 501.880, 178.48],
    ["M9", 26.680, 220.48], ["M9", 26.680, 226.48], ["M9", 26.680, 232.48], ["M9", 69.880, 220.48],
    ["M9", 69.880, 226.48], ["M9", 69.880, 232.48], ["M9", 113.080, 220.48], ["M9", 113.080, 226.48],
    ["M9", 113.080, 232.48], ["M9", 156.280, 220.48], ["M9", 156.280, 226.48], ["M9", 156.280, 232.48],
    ["M9", 199.480, 220.48], ["M9", 199.480, 226.48], ["M9", 199.480, 232.48], ["M9", 242.680, 220.48],
    ["M9", 242.680, 226.48], ["M9", 242.680, 232.48], ["M9", 285.880, 220.48], ["M9", 285.880, 226.48],
    ["M9", 285.880, 232.48], ["M9", 329.080, 220.48], ["M9", 329.080, 226.48], ["M9", 329.080, 232.48],
    ["M9", 372.280, 220.48], ["M9", 372.280, 226.48], ["M9", 372.280, 232.48], ["M9", 415.480, 220.48],
    ["M9", 415.480, 226.48], ["M9", 415.480, 232.48], ["M9", 458.680, 220.48], ["M9", 458.680, 226.48],
    ["M9", 458.680, 232.48], ["M9", 501.880, 220.48], ["M9", 501.880, 226.48], ["M9", 501.880, 232.48],
]
