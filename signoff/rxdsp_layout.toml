# Modes, port budgets and power of the 1.0625 GHz top, which its release and its ECO level share
[[mode]]
name = "func"
sdc = ["constraints/rxdsp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp.sdc"]

# Shift-mode budgets: the functional ports keep their func delays under the 10 ns shift clock.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power feed
# Bumps of 16 um stand on the M9 straps in rows 27 um apart, VDD and VSS in turn, on every
# second strap of their net, so each rail has a bump every 43.2 by 54 um. Each bump feeds its
# strap at three points under the pad. The drop rests on the tiles' power, whose SRAM part is
# the specification's estimate of 2 mW for each SRAM, so it is an estimate too.
[power]
# Each level adds its tiles' power (power.macro_mw) in its own configuration.
# written by scripts/bump_sources.py from build/rxdsp/final.def
sources.VDD = [
    ["M9", 7.680, 7.50], ["M9", 7.680, 13.50], ["M9", 7.680, 19.50], ["M9", 50.880, 7.50],
    ["M9", 50.880, 13.50], ["M9", 50.880, 19.50], ["M9", 94.080, 7.50], ["M9", 94.080, 13.50],
    ["M9", 94.080, 19.50], ["M9", 137.280, 7.50], ["M9", 137.280, 13.50], ["M9", 137.280, 19.50],
    ["M9", 180.480, 7.50], ["M9", 180.480, 13.50], ["M9", 180.480, 19.50], ["M9", 223.680, 7.50],
    ["M9", 223.680, 13.50], ["M9", 223.680, 19.50], ["M9", 266.880, 7.50], ["M9", 266.880, 13.50],
    ["M9", 266.880, 19.50], ["M9", 310.080, 7.50], ["M9", 310.080, 13.50], ["M9", 310.080, 19.50],
    ["M9", 353.280, 7.50], ["M9", 353.280, 13.50], ["M9", 353.280, 19.50], ["M9", 396.480, 7.50],
    ["M9", 396.480, 13.50], ["M9", 396.480, 19.50], ["M9", 439.680, 7.50], ["M9", 439.680, 13.50],
    ["M9", 439.680, 19.50], ["M9", 482.880, 7.50], ["M9", 482.880, 13.50], ["M9", 482.880, 19.50],
    ["M9", 526.080, 7.50], ["M9", 526.080, 13.50], ["M9", 526.080, 19.50], ["M9", 7.680, 61.50],
    ["M9", 7.680, 67.50], ["M9", 7.680, 73.50], ["M9", 50.880, 61.50], ["M9", 50.880, 67.50],
    ["M9", 50.880, 73.50], ["M9", 94.080, 61.50], ["M9", 94.080, 67.50], ["M9", 94.080, 73.50],
    ["M9", 137.280, 61.50], ["M9", 137.280, 67.50], ["M9", 137.280, 73.50], ["M9", 180.480, 61.50],
    ["M9", 180.480, 67.50], ["M9", 180.480, 73.50], ["M9", 223.680, 61.50], ["M9", 223.680, 67.50],
    ["M9", 223.680, 73.50], ["M9", 266.880, 61.50], ["M9", 266.880, 67.50], ["M9", 266.880, 73.50],
    ["M9", 310.080, 61.50], ["M9", 310.080, 67.50], ["M9", 310.080, 73.50], ["M9", 353.280, 61.50],
    ["M9", 353.280, 67.50], ["M9", 353.280, 73.50], ["M9", 396.480, 61.50], ["M9", 396.480, 67.50],
    ["M9", 396.480, 73.50], ["M9", 439.680, 61.50], ["M9", 439.680, 67.50], ["M9", 439.680, 73.50],
    ["M9", 482.880, 61.50], ["M9", 482.880, 67.50], ["M9", 482.880, 73.50], ["M9", 526.080, 61.50],
    ["M9", 526.080, 67.50], ["M9", 526.080, 73.50], ["M9", 7.680, 115.50], ["M9", 7.680, 121.50],
    ["M9", 7.680, 127.50], ["M9", 50.880, 115.50], ["M9", 50.880, 121.50], ["M9", 50.880, 127.50],
    ["M9", 94.080, 115.50], ["M9", 94.080, 121.50], ["M9", 94.080, 127.50], ["M9", 137.280, 115.50],
    ["M9", 137.280, 121.50], ["M9", 137.280, 127.50], ["M9", 180.480, 115.50], ["M9", 180.480, 121.50],
    ["M9", 180.480, 127.50], ["M9", 223.680, 115.50], ["M9", 223.680, 121.50], ["M9", 223.680, 127.50],
    ["M9", 266.880, 115.50], ["M9", 266.880, 121.50], ["M9", 266.880, 127.50], ["M9", 310.080, 115.50],
    ["M9", 310.080, 121.50], ["M9", 310.080, 127.50], ["M9", 353.280, 115.50], ["M9", 353.280, 121.50],
    ["M9", 353.280, 127.50], ["M9", 396.480, 115.50], ["M9", 396.480, 121.50], ["M9", 396.480, 127.50],
    ["M9", 439.680, 115.50], ["M9", 439.680, 121.50], ["M9", 439.680, 127.50], ["M9", 482.880, 115.50],
    ["M9", 482.880, 121.50], ["M9", 482.880, 127.50], ["M9", 526.080, 115.50], ["M9", 526.080, 121.50],
    ["M9", 526.080, 127.50], ["M9", 7.680, 169.50], ["M9", 7.680, 175.50], ["M9", 7.680, 181.50],
    ["M9", 50.880, 169.50], ["M9", 50.880, 175.50], ["M9", 50.880, 181.50], ["M9", 94.080, 169.50],
    ["M9", 94.080, 175.50], ["M9", 94.080, 181.50], ["M9", 137.280, 169.50], ["M9", 137.280, 175.50],
    ["M9", 137.280, 181.50], ["M9", 180.480, 169.50], ["M9", 180.480, 175.50], ["M9", 180.480, 181.50],
    ["M9", 223.680, 169.50], ["M9", 223.680, 175.50], ["M9", 223.680, 181.50], ["M9", 266.880, 169.50],
    ["M9", 266.880, 175.50], ["M9", 266.880, 181.50], ["M9", 310.080, 169.50], ["M9", 310.080, 175.50],
    ["M9", 310.080, 181.50], ["M9", 353.280, 169.50], ["M9", 353.280, 175.50], ["M9", 353.280, 181.50],
    ["M9", 396.480, 169.50], ["M9", 396.480, 175.50], ["M9", 396.480, 181.50], ["M9", 439.680, 169.50],
    ["M9", 439.680, 175.50], ["M9", 439.680, 181.50], ["M9", 482.880, 169.50], ["M9", 482.880, 175.50],
    ["M9", 482.880, 181.50], ["M9", 526.080, 169.50], ["M9", 526.080, 175.50], ["M9", 526.080, 181.50],
    ["M9", 7.680, 223.50], ["M9", 7.680, 229.50], ["M9", 7.680, 235.50], ["M9", 50.880, 223.50],
    ["M9", 50.880, 229.50], ["M9", 50.880, 235.50], ["M9", 94.080, 223.50], ["M9", 94.080, 229.50],
    ["M9", 94.080, 235.50], ["M9", 137.280, 223.50], ["M9", 137.280, 229.50], ["M9", 137.280, 235.50],
    ["M9", 180.480, 223.50], ["M9", 180.480, 229.50], ["M9", 180.480, 235.50], ["M9", 223.680, 223.50],
    ["M9", 223.680, 229.50], ["M9", 223.680, 235.50], ["M9", 266.880, 223.50], ["M9", 266.880, 229.50],
    ["M9", 266.880, 235.50], ["M9", 310.080, 223.50], ["M9", 310.080, 229.50], ["M9", 310.080, 235.50],
    ["M9", 353.280, 223.50], ["M9", 353.280, 229.50], ["M9", 353.280, 235.50], ["M9", 396.480, 223.50],
    ["M9", 396.480, 229.50], ["M9", 396.480, 235.50], ["M9", 439.680, 223.50], ["M9", 439.680, 229.50],
    ["M9", 439.680, 235.50], ["M9", 482.880, 223.50], ["M9", 482.880, 229.50], ["M9", 482.880, 235.50],
    ["M9", 526.080, 223.50], ["M9", 526.080, 229.50], ["M9", 526.080, 235.50],
]
sources.VSS = [
    ["M9", 26.680, 34.50], ["M9", 26.680, 40.50], ["M9", 26.680, 46.50], ["M9", 69.880, 34.50],
    ["M9", 69.880, 40.50], ["M9", 69.880, 46.50], ["M9", 113.080, 34.50], ["M9", 113.080, 40.50],
    ["M9", 113.080, 46.50], ["M9", 156.280, 34.50], ["M9", 156.280, 40.50], ["M9", 156.280, 46.50],
    ["M9", 199.480, 34.50], ["M9", 199.480, 40.50], ["M9", 199.480, 46.50], ["M9", 242.680, 34.50],
    ["M9", 242.680, 40.50], ["M9", 242.680, 46.50], ["M9", 285.880, 34.50], ["M9", 285.880, 40.50],
    ["M9", 285.880, 46.50], ["M9", 329.080, 34.50], ["M9", 329.080, 40.50], ["M9", 329.080, 46.50],
    ["M9", 372.280, 34.50], ["M9", 372.280, 40.50], ["M9", 372.280, 46.50], ["M9", 415.480, 34.50],
    ["M9", 415.480, 40.50], ["M9", 415.480, 46.50], ["M9", 458.680, 34.50], ["M9", 458.680, 40.50],
    ["M9", 458.680, 46.50], ["M9", 501.880, 34.50], ["M9", 501.880, 40.50], ["M9", 501.880, 46.50],
    ["M9", 26.680, 88.50], ["M9", 26.680, 94.50], ["M9", 26.680, 100.50], ["M9", 69.880, 88.50],
    ["M9", 69.880, 94.50], ["M9", 69.880, 100.50], ["M9", 113.080, 88.50], ["M9", 113.080, 94.50],
    ["M9", 113.080, 100.50], ["M9", 156.280, 88.50], ["M9", 156.280, 94.50], ["M9", 156.280, 100.50],
    ["M9", 199.480, 88.50], ["M9", 199.480, 94.50], ["M9", 199.480, 100.50], ["M9", 242.680, 88.50],
    ["M9", 242.680, 94.50], ["M9", 242.680, 100.50], ["M9", 285.880, 88.50], ["M9", 285.880, 94.50],
    ["M9", 285.880, 100.50], ["M9", 329.080, 88.50], ["M9", 329.080, 94.50], ["M9", 329.080, 100.50],
    ["M9", 372.280, 88.50], ["M9", 372.280, 94.50], ["M9", 372.280, 100.50], ["M9", 415.480, 88.50],
    ["M9", 415.480, 94.50], ["M9", 415.480, 100.50], ["M9", 458.680, 88.50], ["M9", 458.680, 94.50],
    ["M9", 458.680, 100.50], ["M9", 501.880, 88.50], ["M9", 501.880, 94.50], ["M9", 501.880, 100.50],
    ["M9", 26.680, 142.50], ["M9", 26.680, 148.50], ["M9", 26.680, 154.50], ["M9", 69.880, 142.50],
    ["M9", 69.880, 148.50], ["M9", 69.880, 154.50], ["M9", 113.080, 142.50], ["M9", 113.080, 148.50],
    ["M9", 113.080, 154.50], ["M9", 156.280, 142.50], ["M9", 156.280, 148.50], ["M9", 156.280, 154.50],
    ["M9", 199.480, 142.50], ["M9", 199.480, 148.50], ["M9", 199.480, 154.50], ["M9", 242.680, 142.50],
    ["M9", 242.680, 148.50], ["M9", 242.680, 154.50], ["M9", 285.880, 142.50], ["M9", 285.880, 148.50],
    ["M9", 285.880, 154.50], ["M9", 329.080, 142.50], ["M9", 329.080, 148.50], ["M9", 329.080, 154.50],
    ["M9", 372.280, 142.50], ["M9", 372.280, 148.50], ["M9", 372.280, 154.50], ["M9", 415.480, 142.50],
    ["M9", 415.480, 148.50], ["M9", 415.480, 154.50], ["M9", 458.680, 142.50], ["M9", 458.680, 148.50],
    ["M9", 458.680, 154.50], ["M9", 501.880, 142.50], ["M9", 501.880, 148.50], ["M9", 501.880, 154.50],
    ["M9", 26.680, 196.50], ["M9", 26.680, 202.50], ["M9", 26.680, 208.50], ["M9", 69.880, 196.50],
    ["M9", 69.880, 202.50], ["M9", 69.880, 208.50], ["M9", 113.080, 196.50], ["M9", 113.080, 202.50],
    ["M9", 113.080, 208.50], ["M9", 156.280, 196.50], ["M9", 156.280, 202.50], ["M9", 156.280, 208.50],
    ["M9", 199.480, 196.50], ["M9", 199.480, 202.50], ["M9", 199.480, 208.50], ["M9", 242.680, 196.50],
    ["M9", 242.680, 202.50], ["M9", 242.680, 208.50], ["M9", 285.880, 196.50], ["M9", 285.880, 202.50],
    ["M9", 285.880, 208.50], ["M9", 329.080, 196.50], ["M9", 329.080, 202.50], ["M9", 329.080, 208.50],
    ["M9", 372.280, 196.50], ["M9", 372.280, 202.50], ["M9", 372.280, 208.50], ["M9", 415.480, 196.50],
    ["M9", 415.480, 202.50], ["M9", 415.480, 208.50], ["M9", 458.680, 196.50], ["M9", 458.680, 202.50],
    ["M9", 458.680, 208.50], ["M9", 501.880, 196.50], ["M9", 501.880, 202.50], ["M9", 501.880, 208.50],
]
