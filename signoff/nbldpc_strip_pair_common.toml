# SHARED PART OF THE STRIP'S PAIR CONFIGURATION
# The pair's configuration with the strip's memories and the strip pair's own bump feeds.

[files]
synth = "$pair/floorplan/nbldpc_pair.v"
def = "$pair/route/routed.def"
gds = "$pair/final/nbldpc_pair.gds"

# POWER
# The chip feeds the pair from the block's array of 16 um bumps at a 25 um pitch, VDD and VSS in a checkerboard. The
# feed points lie on the pair's M9 straps under each bump, which continue those of the copies, four to a strap, and
# are written by scripts/bump_sources.py from the strip pair's final layout (make strip-pair-sources).
[power]
sources.VDD = [
    ["M9", 5.62, 13.14], ["M9", 5.62, 17.14], ["M9", 5.62, 21.14], ["M9", 5.62, 25.14], ["M9", 5.62, 63.15], ["M9", 5.62, 67.14],
    ["M9", 5.62, 71.14], ["M9", 5.62, 75.14], ["M9", 10.88, 13.14], ["M9", 10.88, 17.14], ["M9", 10.88, 21.14], ["M9", 10.88, 25.14],
    ["M9", 10.88, 63.15], ["M9", 10.88, 67.14], ["M9", 10.88, 71.14], ["M9", 10.88, 75.14], ["M9", 13.58, 13.14], ["M9", 13.58, 17.14],
    ["M9", 13.58, 21.14], ["M9", 13.58, 25.14], ["M9", 13.58, 63.15], ["M9", 13.58, 67.14], ["M9", 13.58, 71.14], ["M9", 13.58, 75.14],
    ["M9", 16.28, 13.14], ["M9", 16.28, 17.14], ["M9", 16.28, 21.14], ["M9", 16.28, 25.14], ["M9", 16.28, 63.15], ["M9", 16.28, 67.14],
    ["M9", 16.28, 71.14], ["M9", 16.28, 75.14], ["M9", 18.98, 13.14], ["M9", 18.98, 17.14], ["M9", 18.98, 21.14], ["M9", 18.98, 25.14],
    ["M9", 18.98, 63.15], ["M9", 18.98, 67.14], ["M9", 18.98, 71.14], ["M9", 18.98, 75.14], ["M9", 29.78, 38.15], ["M9", 29.78, 42.15],
    ["M9", 29.78, 46.15], ["M9", 29.78, 50.15], ["M9", 32.48, 38.15], ["M9", 32.48, 42.15], ["M9", 32.48, 46.15], ["M9", 32.48, 50.15],
    ["M9", 35.18, 38.15], ["M9", 35.18, 42.15], ["M9", 35.18, 46.15], ["M9", 35.18, 50.15], ["M9", 37.88, 38.15], ["M9", 37.88, 42.15],
    ["M9", 37.88, 46.15], ["M9", 37.88, 50.15], ["M9", 40.58, 38.15], ["M9", 40.58, 42.15], ["M9", 40.58, 46.15], ["M9", 40.58, 50.15],
    ["M9", 43.28, 38.15], ["M9", 43.28, 42.15], ["M9", 43.28, 46.15], ["M9", 43.28, 50.15], ["M9", 56.78, 13.14], ["M9", 56.78, 17.14],
    ["M9", 56.78, 21.14], ["M9", 56.78, 25.14], ["M9", 56.78, 63.15], ["M9", 56.78, 67.14], ["M9", 56.78, 71.14], ["M9", 56.78, 75.14],
    ["M9", 59.48, 13.14], ["M9", 59.48, 17.14], ["M9", 59.48, 21.14], ["M9", 59.48, 25.14], ["M9", 59.48, 63.15], ["M9", 59.48, 67.14],
    ["M9", 59.48, 71.14], ["M9", 59.48, 75.14], ["M9", 62.18, 13.14], ["M9", 62.18, 17.14], ["M9", 62.18, 21.14], ["M9", 62.18, 25.14],
    ["M9", 62.18, 63.15], ["M9", 62.18, 67.14], ["M9", 62.18, 71.14], ["M9", 62.18, 75.14], ["M9", 64.88, 13.14], ["M9", 64.88, 17.14],
    ["M9", 64.88, 21.14], ["M9", 64.88, 25.14], ["M9", 64.88, 63.15], ["M9", 64.88, 67.14], ["M9", 64.88, 71.14], ["M9", 64.88, 75.14],
    ["M9", 67.58, 13.14], ["M9", 67.58, 17.14], ["M9", 67.58, 21.14], ["M9", 67.58, 25.14], ["M9", 67.58, 63.15], ["M9", 67.58, 67.14],
    ["M9", 67.58, 71.14], ["M9", 67.58, 75.14], ["M9", 70.28, 13.14], ["M9", 70.28, 17.14], ["M9", 70.28, 21.14], ["M9", 70.28, 25.14],
    ["M9", 70.28, 63.15], ["M9", 70.28, 67.14], ["M9", 70.28, 71.14], ["M9", 70.28, 75.14], ["M9", 81.08, 38.15], ["M9", 81.08, 42.15],
    ["M9", 81.08, 46.15], ["M9", 81.08, 50.15], ["M9", 83.78, 38.15], ["M9", 83.78, 42.15], ["M9", 83.78, 46.15], ["M9", 83.78, 50.15],
    ["M9", 86.48, 38.15], ["M9", 86.48, 42.15], ["M9", 86.48, 46.15], ["M9", 86.48, 50.15], ["M9", 89.18, 38.15], ["M9", 89.18, 42.15],
    ["M9", 89.18, 46.15], ["M9", 89.18, 50.15], ["M9", 91.88, 38.15], ["M9", 91.88, 42.15], ["M9", 91.88, 46.15], ["M9", 91.88, 50.15],
    ["M9", 94.58, 38.15], ["M9", 94.58, 42.15], ["M9", 94.58, 46.15], ["M9", 94.58, 50.15], ["M9", 105.38, 13.14], ["M9", 105.38, 17.14],
    ["M9", 105.38, 21.14], ["M9", 105.38, 25.14], ["M9", 105.38, 63.15], ["M9", 105.38, 67.14], ["M9", 105.38, 71.14], ["M9", 105.38, 75.14],
    ["M9", 108.08, 13.14], ["M9", 108.08, 17.14], ["M9", 108.08, 21.14], ["M9", 108.08, 25.14], ["M9", 108.08, 63.15], ["M9", 108.08, 67.14],
    ["M9", 108.08, 71.14], ["M9", 108.08, 75.14], ["M9", 110.78, 13.14], ["M9", 110.78, 17.14], ["M9", 110.78, 21.14], ["M9", 110.78, 25.14],
    ["M9", 110.78, 63.15], ["M9", 110.78, 67.14], ["M9", 110.78, 71.14], ["M9", 110.78, 75.14], ["M9", 113.48, 13.14], ["M9", 113.48, 17.14],
    ["M9", 113.48, 21.14], ["M9", 113.48, 25.14], ["M9", 113.48, 63.15], ["M9", 113.48, 67.14], ["M9", 113.48, 71.14], ["M9", 113.48, 75.14],
    ["M9", 116.18, 13.14], ["M9", 116.18, 17.14], ["M9", 116.18, 21.14], ["M9", 116.18, 25.14], ["M9", 116.18, 63.15], ["M9", 116.18, 67.14],
    ["M9", 116.18, 71.14], ["M9", 116.18, 75.14], ["M9", 118.88, 13.14], ["M9", 118.88, 17.14], ["M9", 118.88, 21.14], ["M9", 118.88, 25.14],
    ["M9", 118.88, 63.15], ["M9", 118.88, 67.14], ["M9", 118.88, 71.14], ["M9", 118.88, 75.14], ["M9", 129.68, 38.15], ["M9", 129.68, 42.15],
    ["M9", 129.68, 46.15], ["M9", 129.68, 50.15], ["M9", 132.38, 38.15], ["M9", 132.38, 42.15], ["M9", 132.38, 46.15], ["M9", 132.38, 50.15],
    ["M9", 135.08, 38.15], ["M9", 135.08, 42.15], ["M9", 135.08, 46.15], ["M9", 135.08, 50.15], ["M9", 137.78, 38.15], ["M9", 137.78, 42.15],
    ["M9", 137.78, 46.15], ["M9", 137.78, 50.15], ["M9", 140.48, 38.15], ["M9", 140.48, 42.15], ["M9", 140.48, 46.15], ["M9", 140.48, 50.15],
    ["M9", 143.18, 38.15], ["M9", 143.18, 42.15], ["M9", 143.18, 46.15], ["M9", 143.18, 50.15], ["M9", 156.68, 13.14], ["M9", 156.68, 17.14],
    ["M9", 156.68, 21.14], ["M9", 156.68, 25.14], ["M9", 156.68, 63.15], ["M9", 156.68, 67.14], ["M9", 156.68, 71.14], ["M9", 156.68, 75.14],
    ["M9", 159.38, 13.14], ["M9", 159.38, 17.14], ["M9", 159.38, 21.14], ["M9", 159.38, 25.14], ["M9", 159.38, 63.15], ["M9", 159.38, 67.14],
    ["M9", 159.38, 71.14], ["M9", 159.38, 75.14], ["M9", 162.08, 13.14], ["M9", 162.08, 17.14], ["M9", 162.08, 21.14], ["M9", 162.08, 25.14],
    ["M9", 162.08, 63.15], ["M9", 162.08, 67.14], ["M9", 162.08, 71.14], ["M9", 162.08, 75.14], ["M9", 164.78, 13.14], ["M9", 164.78, 17.14],
    ["M9", 164.78, 21.14], ["M9", 164.78, 25.14], ["M9", 164.78, 63.15], ["M9", 164.78, 67.14], ["M9", 164.78, 71.14], ["M9", 164.78, 75.14],
    ["M9", 167.48, 13.14], ["M9", 167.48, 17.14], ["M9", 167.48, 21.14], ["M9", 167.48, 25.14], ["M9", 167.48, 63.15], ["M9", 167.48, 67.14],
    ["M9", 167.48, 71.14], ["M9", 167.48, 75.14], ["M9", 170.18, 13.14], ["M9", 170.18, 17.14], ["M9", 170.18, 21.14], ["M9", 170.18, 25.14],
    ["M9", 170.18, 63.15], ["M9", 170.18, 67.14], ["M9", 170.18, 71.14], ["M9", 170.18, 75.14], ["M9", 180.98, 38.15], ["M9", 180.98, 42.15],
    ["M9", 180.98, 46.15], ["M9", 180.98, 50.15], ["M9", 183.68, 38.15], ["M9", 183.68, 42.15], ["M9", 183.68, 46.15], ["M9", 183.68, 50.15],
    ["M9", 186.38, 38.15], ["M9", 186.38, 42.15], ["M9", 186.38, 46.15], ["M9", 186.38, 50.15], ["M9", 189.08, 38.15], ["M9", 189.08, 42.15],
    ["M9", 189.08, 46.15], ["M9", 189.08, 50.15], ["M9", 191.78, 38.15], ["M9", 191.78, 42.15], ["M9", 191.78, 46.15], ["M9", 191.78, 50.15],
    ["M9", 194.48, 38.15], ["M9", 194.48, 42.15], ["M9", 194.48, 46.15], ["M9", 194.48, 50.15], ["M9", 205.28, 13.14], ["M9", 205.28, 17.14],
    ["M9", 205.28, 21.14], ["M9", 205.28, 25.14], ["M9", 205.28, 63.15], ["M9", 205.28, 67.14], ["M9", 205.28, 71.14], ["M9", 205.28, 75.14],
    ["M9", 207.98, 13.14], ["M9", 207.98, 17.14], ["M9", 207.98, 21.14], ["M9", 207.98, 25.14], ["M9", 207.98, 63.15], ["M9", 207.98, 67.14],
    ["M9", 207.98, 71.14], ["M9", 207.98, 75.14], ["M9", 210.68, 13.14], ["M9", 210.68, 17.14], ["M9", 210.68, 21.14], ["M9", 210.68, 25.14],
    ["M9", 210.68, 63.15], ["M9", 210.68, 67.14], ["M9", 210.68, 71.14], ["M9", 210.68, 75.14], ["M9", 213.38, 13.14], ["M9", 213.38, 17.14],
    ["M9", 213.38, 21.14], ["M9", 213.38, 25.14], ["M9", 213.38, 63.15], ["M9", 213.38, 67.14], ["M9", 213.38, 71.14], ["M9", 213.38, 75.14],
    ["M9", 216.08, 13.14], ["M9", 216.08, 17.14], ["M9", 216.08, 21.14], ["M9", 216.08, 25.14], ["M9", 216.08, 63.15], ["M9", 216.08, 67.14],
    ["M9", 216.08, 71.14], ["M9", 216.08, 75.14], ["M9", 218.78, 13.14], ["M9", 218.78, 17.14], ["M9", 218.78, 21.14], ["M9", 218.78, 25.14],
    ["M9", 218.78, 63.15], ["M9", 218.78, 67.14], ["M9", 218.78, 71.14], ["M9", 218.78, 75.14], ["M9", 229.58, 38.15], ["M9", 229.58, 42.15],
    ["M9", 229.58, 46.15], ["M9", 229.58, 50.15], ["M9", 232.28, 38.15], ["M9", 232.28, 42.15], ["M9", 232.28, 46.15], ["M9", 232.28, 50.15],
    ["M9", 234.98, 38.15], ["M9", 234.98, 42.15], ["M9", 234.98, 46.15], ["M9", 234.98, 50.15], ["M9", 237.68, 38.15], ["M9", 237.68, 42.15],
    ["M9", 237.68, 46.15], ["M9", 237.68, 50.15], ["M9", 240.38, 38.15], ["M9", 240.38, 42.15], ["M9", 240.38, 46.15], ["M9", 240.38, 50.15],
    ["M9", 243.08, 38.15], ["M9", 243.08, 42.15], ["M9", 243.08, 46.15], ["M9", 243.08, 50.15], ["M9", 256.58, 13.14], ["M9", 256.58, 17.14],
    ["M9", 256.58, 21.14], ["M9", 256.58, 25.14], ["M9", 256.58, 63.15], ["M9", 256.58, 67.14], ["M9", 256.58, 71.14], ["M9", 256.58, 75.14],
    ["M9", 259.28, 13.14], ["M9", 259.28, 17.14], ["M9", 259.28, 21.14], ["M9", 259.28, 25.14], ["M9", 259.28, 63.15], ["M9", 259.28, 67.14],
    ["M9", 259.28, 71.14], ["M9", 259.28, 75.14], ["M9", 261.98, 13.14], ["M9", 261.98, 17.14], ["M9", 261.98, 21.14], ["M9", 261.98, 25.14],
    ["M9", 261.98, 63.15], ["M9", 261.98, 67.14], ["M9", 261.98, 71.14], ["M9", 261.98, 75.14], ["M9", 264.68, 13.14], ["M9", 264.68, 17.14],
    ["M9", 264.68, 21.14], ["M9", 264.68, 25.14], ["M9", 264.68, 63.15], ["M9", 264.68, 67.14], ["M9", 264.68, 71.14], ["M9", 264.68, 75.14],
    ["M9", 267.38, 13.14], ["M9", 267.38, 17.14], ["M9", 267.38, 21.14], ["M9", 267.38, 25.14], ["M9", 267.38, 63.15], ["M9", 267.38, 67.14],
    ["M9", 267.38, 71.14], ["M9", 267.38, 75.14], ["M9", 270.08, 13.14], ["M9", 270.08, 17.14], ["M9", 270.08, 21.14], ["M9", 270.08, 25.14],
    ["M9", 270.08, 63.15], ["M9", 270.08, 67.14], ["M9", 270.08, 71.14], ["M9", 270.08, 75.14], ["M9", 280.88, 38.15], ["M9", 280.88, 42.15],
    ["M9", 280.88, 46.15], ["M9", 280.88, 50.15], ["M9", 283.58, 38.15], ["M9", 283.58, 42.15], ["M9", 283.58, 46.15], ["M9", 283.58, 50.15],
    ["M9", 286.28, 38.15], ["M9", 286.28, 42.15], ["M9", 286.28, 46.15], ["M9", 286.28, 50.15], ["M9", 288.98, 38.15], ["M9", 288.98, 42.15],
    ["M9", 288.98, 46.15], ["M9", 288.98, 50.15], ["M9", 291.68, 38.15], ["M9", 291.68, 42.15], ["M9", 291.68, 46.15], ["M9", 291.68, 50.15],
    ["M9", 294.38, 38.15], ["M9", 294.38, 42.15], ["M9", 294.38, 46.15], ["M9", 294.38, 50.15], ["M9", 305.18, 13.14], ["M9", 305.18, 17.14],
    ["M9", 305.18, 21.14], ["M9", 305.18, 25.14], ["M9", 305.18, 63.15], ["M9", 305.18, 67.14], ["M9", 305.18, 71.14], ["M9", 305.18, 75.14],
    ["M9", 307.88, 13.14], ["M9", 307.88, 17.14], ["M9", 307.88, 21.14], ["M9", 307.88, 25.14], ["M9", 307.88, 63.15], ["M9", 307.88, 67.14],
    ["M9", 307.88, 71.14], ["M9", 307.88, 75.14], ["M9", 310.58, 13.14], ["M9", 310.58, 17.14], ["M9", 310.58, 21.14], ["M9", 310.58, 25.14],
    ["M9", 310.58, 63.15], ["M9", 310.58, 67.14], ["M9", 310.58, 71.14], ["M9", 310.58, 75.14], ["M9", 313.28, 13.14], ["M9", 313.28, 17.14],
    ["M9", 313.28, 21.14], ["M9", 313.28, 25.14], ["M9", 313.28, 63.15], ["M9", 313.28, 67.14], ["M9", 313.28, 71.14], ["M9", 313.28, 75.14],
    ["M9", 315.98, 13.14], ["M9", 315.98, 17.14], ["M9", 315.98, 21.14], ["M9", 315.98, 25.14], ["M9", 315.98, 63.15], ["M9", 315.98, 67.14],
    ["M9", 315.98, 71.14], ["M9", 315.98, 75.14], ["M9", 318.68, 13.14], ["M9", 318.68, 17.14], ["M9", 318.68, 21.14], ["M9", 318.68, 25.14],
    ["M9", 318.68, 63.15], ["M9", 318.68, 67.14], ["M9", 318.68, 71.14], ["M9", 318.68, 75.14], ["M9", 330.56, 38.15], ["M9", 330.56, 42.15],
    ["M9", 330.56, 46.15], ["M9", 330.56, 50.15], ["M9", 333.26, 38.15], ["M9", 333.26, 42.15], ["M9", 333.26, 46.15], ["M9", 333.26, 50.15],
    ["M9", 335.96, 38.15], ["M9", 335.96, 42.15], ["M9", 335.96, 46.15], ["M9", 335.96, 50.15], ["M9", 338.66, 38.15], ["M9", 338.66, 42.15],
    ["M9", 338.66, 46.15], ["M9", 338.66, 50.15], ["M9", 341.36, 38.15], ["M9", 341.36, 42.15], ["M9", 341.36, 46.15], ["M9", 341.36, 50.15],
    ["M9", 344.06, 38.15], ["M9", 344.06, 42.15], ["M9", 344.06, 46.15], ["M9", 344.06, 50.15], ["M9", 354.86, 13.14], ["M9", 354.86, 17.14],
    ["M9", 354.86, 21.14], ["M9", 354.86, 25.14], ["M9", 354.86, 63.15], ["M9", 354.86, 67.14], ["M9", 354.86, 71.14], ["M9", 354.86, 75.14],
    ["M9", 357.56, 13.14], ["M9", 357.56, 17.14], ["M9", 357.56, 21.14], ["M9", 357.56, 25.14], ["M9", 357.56, 63.15], ["M9", 357.56, 67.14],
    ["M9", 357.56, 71.14], ["M9", 357.56, 75.14], ["M9", 360.26, 13.14], ["M9", 360.26, 17.14], ["M9", 360.26, 21.14], ["M9", 360.26, 25.14],
    ["M9", 360.26, 63.15], ["M9", 360.26, 67.14], ["M9", 360.26, 71.14], ["M9", 360.26, 75.14], ["M9", 362.96, 13.14], ["M9", 362.96, 17.14],
    ["M9", 362.96, 21.14], ["M9", 362.96, 25.14], ["M9", 362.96, 63.15], ["M9", 362.96, 67.14], ["M9", 362.96, 71.14], ["M9", 362.96, 75.14],
    ["M9", 365.66, 13.14], ["M9", 365.66, 17.14], ["M9", 365.66, 21.14], ["M9", 365.66, 25.14], ["M9", 365.66, 63.15], ["M9", 365.66, 67.14],
    ["M9", 365.66, 71.14], ["M9", 365.66, 75.14], ["M9", 368.36, 13.14], ["M9", 368.36, 17.14], ["M9", 368.36, 21.14], ["M9", 368.36, 25.14],
    ["M9", 368.36, 63.15], ["M9", 368.36, 67.14], ["M9", 368.36, 71.14], ["M9", 368.36, 75.14], ["M9", 381.86, 38.15], ["M9", 381.86, 42.15],
    ["M9", 381.86, 46.15], ["M9", 381.86, 50.15], ["M9", 384.56, 38.15], ["M9", 384.56, 42.15], ["M9", 384.56, 46.15], ["M9", 384.56, 50.15],
    ["M9", 387.26, 38.15], ["M9", 387.26, 42.15], ["M9", 387.26, 46.15], ["M9", 387.26, 50.15], ["M9", 389.96, 38.15], ["M9", 389.96, 42.15],
    ["M9", 389.96, 46.15], ["M9", 389.96, 50.15], ["M9", 392.66, 38.15], ["M9", 392.66, 42.15], ["M9", 392.66, 46.15], ["M9", 392.66, 50.15],
    ["M9", 395.36, 38.15], ["M9", 395.36, 42.15], ["M9", 395.36, 46.15], ["M9", 395.36, 50.15], ["M9", 406.16, 13.14], ["M9", 406.16, 17.14],
    ["M9", 406.16, 21.14], ["M9", 406.16, 25.14], ["M9", 406.16, 63.15], ["M9", 406.16, 67.14], ["M9", 406.16, 71.14], ["M9", 406.16, 75.14],
    ["M9", 408.86, 13.14], ["M9", 408.86, 17.14], ["M9", 408.86, 21.14], ["M9", 408.86, 25.14], ["M9", 408.86, 63.15], ["M9", 408.86, 67.14],
    ["M9", 408.86, 71.14], ["M9", 408.86, 75.14], ["M9", 411.56, 13.14], ["M9", 411.56, 17.14], ["M9", 411.56, 21.14], ["M9", 411.56, 25.14],
    ["M9", 411.56, 63.15], ["M9", 411.56, 67.14], ["M9", 411.56, 71.14], ["M9", 411.56, 75.14], ["M9", 414.26, 13.14], ["M9", 414.26, 17.14],
    ["M9", 414.26, 21.14], ["M9", 414.26, 25.14], ["M9", 414.26, 63.15], ["M9", 414.26, 67.14], ["M9", 414.26, 71.14], ["M9", 414.26, 75.14],
    ["M9", 416.96, 13.14], ["M9", 416.96, 17.14], ["M9", 416.96, 21.14], ["M9", 416.96, 25.14], ["M9", 416.96, 63.15], ["M9", 416.96, 67.14],
    ["M9", 416.96, 71.14], ["M9", 416.96, 75.14], ["M9", 419.66, 13.14], ["M9", 419.66, 17.14], ["M9", 419.66, 21.14], ["M9", 419.66, 25.14],
    ["M9", 419.66, 63.15], ["M9", 419.66, 67.14], ["M9", 419.66, 71.14], ["M9", 419.66, 75.14], ["M9", 430.46, 38.15], ["M9", 430.46, 42.15],
    ["M9", 430.46, 46.15], ["M9", 430.46, 50.15], ["M9", 433.16, 38.15], ["M9", 433.16, 42.15], ["M9", 433.16, 46.15], ["M9", 433.16, 50.15],
    ["M9", 435.86, 38.15], ["M9", 435.86, 42.15], ["M9", 435.86, 46.15], ["M9", 435.86, 50.15], ["M9", 438.56, 38.15], ["M9", 438.56, 42.15],
    ["M9", 438.56, 46.15], ["M9", 438.56, 50.15], ["M9", 441.26, 38.15], ["M9", 441.26, 42.15], ["M9", 441.26, 46.15], ["M9", 441.26, 50.15],
    ["M9", 443.96, 38.15], ["M9", 443.96, 42.15], ["M9", 443.96, 46.15], ["M9", 443.96, 50.15], ["M9", 454.76, 13.14], ["M9", 454.76, 17.14],
    ["M9", 454.76, 21.14], ["M9", 454.76, 25.14], ["M9", 454.76, 63.15], ["M9", 454.76, 67.14], ["M9", 454.76, 71.14], ["M9", 454.76, 75.14],
    ["M9", 457.46, 13.14], ["M9", 457.46, 17.14], ["M9", 457.46, 21.14], ["M9", 457.46, 25.14], ["M9", 457.46, 63.15], ["M9", 457.46, 67.14],
    ["M9", 457.46, 71.14], ["M9", 457.46, 75.14], ["M9", 460.16, 13.14], ["M9", 460.16, 17.14], ["M9", 460.16, 21.14], ["M9", 460.16, 25.14],
    ["M9", 460.16, 63.15], ["M9", 460.16, 67.14], ["M9", 460.16, 71.14], ["M9", 460.16, 75.14], ["M9", 462.86, 13.14], ["M9", 462.86, 17.14],
    ["M9", 462.86, 21.14], ["M9", 462.86, 25.14], ["M9", 462.86, 63.15], ["M9", 462.86, 67.14], ["M9", 462.86, 71.14], ["M9", 462.86, 75.14],
    ["M9", 465.56, 13.14], ["M9", 465.56, 17.14], ["M9", 465.56, 21.14], ["M9", 465.56, 25.14], ["M9", 465.56, 63.15], ["M9", 465.56, 67.14],
    ["M9", 465.56, 71.14], ["M9", 465.56, 75.14], ["M9", 468.26, 13.14], ["M9", 468.26, 17.14], ["M9", 468.26, 21.14], ["M9", 468.26, 25.14],
    ["M9", 468.26, 63.15], ["M9", 468.26, 67.14], ["M9", 468.26, 71.14], ["M9", 468.26, 75.14], ["M9", 481.76, 38.15], ["M9", 481.76, 42.15],
    ["M9", 481.76, 46.15], ["M9", 481.76, 50.15], ["M9", 484.46, 38.15], ["M9", 484.46, 42.15], ["M9", 484.46, 46.15], ["M9", 484.46, 50.15],
    ["M9", 487.16, 38.15], ["M9", 487.16, 42.15], ["M9", 487.16, 46.15], ["M9", 487.16, 50.15], ["M9", 489.86, 38.15], ["M9", 489.86, 42.15],
    ["M9", 489.86, 46.15], ["M9", 489.86, 50.15], ["M9", 492.56, 38.15], ["M9", 492.56, 42.15], ["M9", 492.56, 46.15], ["M9", 492.56, 50.15],
    ["M9", 495.26, 38.15], ["M9", 495.26, 42.15], ["M9", 495.26, 46.15], ["M9", 495.26, 50.15], ["M9", 506.06, 13.14], ["M9", 506.06, 17.14],
    ["M9", 506.06, 21.14], ["M9", 506.06, 25.14], ["M9", 506.06, 63.15], ["M9", 506.06, 67.14], ["M9", 506.06, 71.14], ["M9", 506.06, 75.14],
    ["M9", 508.76, 13.14], ["M9", 508.76, 17.14], ["M9", 508.76, 21.14], ["M9", 508.76, 25.14], ["M9", 508.76, 63.15], ["M9", 508.76, 67.14],
    ["M9", 508.76, 71.14], ["M9", 508.76, 75.14], ["M9", 511.46, 13.14], ["M9", 511.46, 17.14], ["M9", 511.46, 21.14], ["M9", 511.46, 25.14],
    ["M9", 511.46, 63.15], ["M9", 511.46, 67.14], ["M9", 511.46, 71.14], ["M9", 511.46, 75.14], ["M9", 514.16, 13.14], ["M9", 514.16, 17.14],
    ["M9", 514.16, 21.14], ["M9", 514.16, 25.14], ["M9", 514.16, 63.15], ["M9", 514.16, 67.14], ["M9", 514.16, 71.14], ["M9", 514.16, 75.14],
    ["M9", 516.86, 13.14], ["M9", 516.86, 17.14], ["M9", 516.86, 21.14], ["M9", 516.86, 25.14], ["M9", 516.86, 63.15], ["M9", 516.86, 67.14],
    ["M9", 516.86, 71.14], ["M9", 516.86, 75.14], ["M9", 519.56, 13.14], ["M9", 519.56, 17.14], ["M9", 519.56, 21.14], ["M9", 519.56, 25.14],
    ["M9", 519.56, 63.15], ["M9", 519.56, 67.14], ["M9", 519.56, 71.14], ["M9", 519.56, 75.14], ["M9", 530.36, 38.15], ["M9", 530.36, 42.15],
    ["M9", 530.36, 46.15], ["M9", 530.36, 50.15], ["M9", 533.06, 38.15], ["M9", 533.06, 42.15], ["M9", 533.06, 46.15], ["M9", 533.06, 50.15],
    ["M9", 535.76, 38.15], ["M9", 535.76, 42.15], ["M9", 535.76, 46.15], ["M9", 535.76, 50.15], ["M9", 538.46, 38.15], ["M9", 538.46, 42.15],
    ["M9", 538.46, 46.15], ["M9", 538.46, 50.15], ["M9", 541.16, 38.15], ["M9", 541.16, 42.15], ["M9", 541.16, 46.15], ["M9", 541.16, 50.15],
    ["M9", 543.86, 38.15], ["M9", 543.86, 42.15], ["M9", 543.86, 46.15], ["M9", 543.86, 50.15], ["M9", 554.66, 13.14], ["M9", 554.66, 17.14],
    ["M9", 554.66, 21.14], ["M9", 554.66, 25.14], ["M9", 554.66, 63.15], ["M9", 554.66, 67.14], ["M9", 554.66, 71.14], ["M9", 554.66, 75.14],
    ["M9", 557.36, 13.14], ["M9", 557.36, 17.14], ["M9", 557.36, 21.14], ["M9", 557.36, 25.14], ["M9", 557.36, 63.15], ["M9", 557.36, 67.14],
    ["M9", 557.36, 71.14], ["M9", 557.36, 75.14], ["M9", 560.06, 13.14], ["M9", 560.06, 17.14], ["M9", 560.06, 21.14], ["M9", 560.06, 25.14],
    ["M9", 560.06, 63.15], ["M9", 560.06, 67.14], ["M9", 560.06, 71.14], ["M9", 560.06, 75.14], ["M9", 562.76, 13.14], ["M9", 562.76, 17.14],
    ["M9", 562.76, 21.14], ["M9", 562.76, 25.14], ["M9", 562.76, 63.15], ["M9", 562.76, 67.14], ["M9", 562.76, 71.14], ["M9", 562.76, 75.14],
    ["M9", 565.46, 13.14], ["M9", 565.46, 17.14], ["M9", 565.46, 21.14], ["M9", 565.46, 25.14], ["M9", 565.46, 63.15], ["M9", 565.46, 67.14],
    ["M9", 565.46, 71.14], ["M9", 565.46, 75.14], ["M9", 568.16, 13.14], ["M9", 568.16, 17.14], ["M9", 568.16, 21.14], ["M9", 568.16, 25.14],
    ["M9", 568.16, 63.15], ["M9", 568.16, 67.14], ["M9", 568.16, 71.14], ["M9", 568.16, 75.14], ["M9", 581.66, 38.15], ["M9", 581.66, 42.15],
    ["M9", 581.66, 46.15], ["M9", 581.66, 50.15], ["M9", 584.36, 38.15], ["M9", 584.36, 42.15], ["M9", 584.36, 46.15], ["M9", 584.36, 50.15],
    ["M9", 587.06, 38.15], ["M9", 587.06, 42.15], ["M9", 587.06, 46.15], ["M9", 587.06, 50.15], ["M9", 589.76, 38.15], ["M9", 589.76, 42.15],
    ["M9", 589.76, 46.15], ["M9", 589.76, 50.15], ["M9", 592.46, 38.15], ["M9", 592.46, 42.15], ["M9", 592.46, 46.15], ["M9", 592.46, 50.15],
    ["M9", 595.16, 38.15], ["M9", 595.16, 42.15], ["M9", 595.16, 46.15], ["M9", 595.16, 50.15], ["M9", 605.96, 13.14], ["M9", 605.96, 17.14],
    ["M9", 605.96, 21.14], ["M9", 605.96, 25.14], ["M9", 605.96, 63.15], ["M9", 605.96, 67.14], ["M9", 605.96, 71.14], ["M9", 605.96, 75.14],
    ["M9", 608.66, 13.14], ["M9", 608.66, 17.14], ["M9", 608.66, 21.14], ["M9", 608.66, 25.14], ["M9", 608.66, 63.15], ["M9", 608.66, 67.14],
    ["M9", 608.66, 71.14], ["M9", 608.66, 75.14], ["M9", 611.36, 13.14], ["M9", 611.36, 17.14], ["M9", 611.36, 21.14], ["M9", 611.36, 25.14],
    ["M9", 611.36, 63.15], ["M9", 611.36, 67.14], ["M9", 611.36, 71.14], ["M9", 611.36, 75.14], ["M9", 614.06, 13.14], ["M9", 614.06, 17.14],
    ["M9", 614.06, 21.14], ["M9", 614.06, 25.14], ["M9", 614.06, 63.15], ["M9", 614.06, 67.14], ["M9", 614.06, 71.14], ["M9", 614.06, 75.14],
    ["M9", 616.76, 13.14], ["M9", 616.76, 17.14], ["M9", 616.76, 21.14], ["M9", 616.76, 25.14], ["M9", 616.76, 63.15], ["M9", 616.76, 67.14],
    ["M9", 616.76, 71.14], ["M9", 616.76, 75.14], ["M9", 619.46, 13.14], ["M9", 619.46, 17.14], ["M9", 619.46, 21.14], ["M9", 619.46, 25.14],
    ["M9", 619.46, 63.15], ["M9", 619.46, 67.14], ["M9", 619.46, 71.14], ["M9", 619.46, 75.14], ["M9", 630.26, 38.15], ["M9", 630.26, 42.15],
    ["M9", 630.26, 46.15], ["M9", 630.26, 50.15], ["M9", 632.96, 38.15], ["M9", 632.96, 42.15], ["M9", 632.96, 46.15], ["M9", 632.96, 50.15],
    ["M9", 635.66, 38.15], ["M9", 635.66, 42.15], ["M9", 635.66, 46.15], ["M9", 635.66, 50.15], ["M9", 638.36, 38.15], ["M9", 638.36, 42.15],
    ["M9", 638.36, 46.15], ["M9", 638.36, 50.15], ["M9", 641.06, 38.15], ["M9", 641.06, 42.15], ["M9", 641.06, 46.15], ["M9", 641.06, 50.15],
    ["M9", 643.76, 38.15], ["M9", 643.76, 42.15], ["M9", 643.76, 46.15], ["M9", 643.76, 50.15],
]
sources.VSS = [
    ["M9", 9.53, 38.15], ["M9", 9.53, 42.15], ["M9", 9.53, 46.15], ["M9", 9.53, 50.15], ["M9", 12.23, 38.15], ["M9", 12.23, 42.15],
    ["M9", 12.23, 46.15], ["M9", 12.23, 50.15], ["M9", 14.93, 38.15], ["M9", 14.93, 42.15], ["M9", 14.93, 46.15], ["M9", 14.93, 50.15],
    ["M9", 17.63, 38.15], ["M9", 17.63, 42.15], ["M9", 17.63, 46.15], ["M9", 17.63, 50.15], ["M9", 20.33, 38.15], ["M9", 20.33, 42.15],
    ["M9", 20.33, 46.15], ["M9", 20.33, 50.15], ["M9", 31.13, 13.14], ["M9", 31.13, 17.14], ["M9", 31.13, 21.14], ["M9", 31.13, 25.14],
    ["M9", 31.13, 63.15], ["M9", 31.13, 67.14], ["M9", 31.13, 71.14], ["M9", 31.13, 75.14], ["M9", 33.83, 13.14], ["M9", 33.83, 17.14],
    ["M9", 33.83, 21.14], ["M9", 33.83, 25.14], ["M9", 33.83, 63.15], ["M9", 33.83, 67.14], ["M9", 33.83, 71.14], ["M9", 33.83, 75.14],
    ["M9", 36.53, 13.14], ["M9", 36.53, 17.14], ["M9", 36.53, 21.14], ["M9", 36.53, 25.14], ["M9", 36.53, 63.15], ["M9", 36.53, 67.14],
    ["M9", 36.53, 71.14], ["M9", 36.53, 75.14], ["M9", 39.23, 13.14], ["M9", 39.23, 17.14], ["M9", 39.23, 21.14], ["M9", 39.23, 25.14],
    ["M9", 39.23, 63.15], ["M9", 39.23, 67.14], ["M9", 39.23, 71.14], ["M9", 39.23, 75.14], ["M9", 41.93, 13.14], ["M9", 41.93, 17.14],
    ["M9", 41.93, 21.14], ["M9", 41.93, 25.14], ["M9", 41.93, 63.15], ["M9", 41.93, 67.14], ["M9", 41.93, 71.14], ["M9", 41.93, 75.14],
    ["M9", 44.63, 13.14], ["M9", 44.63, 17.14], ["M9", 44.63, 21.14], ["M9", 44.63, 25.14], ["M9", 44.63, 63.15], ["M9", 44.63, 67.14],
    ["M9", 44.63, 71.14], ["M9", 44.63, 75.14], ["M9", 55.43, 38.15], ["M9", 55.43, 42.15], ["M9", 55.43, 46.15], ["M9", 55.43, 50.15],
    ["M9", 58.13, 38.15], ["M9", 58.13, 42.15], ["M9", 58.13, 46.15], ["M9", 58.13, 50.15], ["M9", 60.83, 38.15], ["M9", 60.83, 42.15],
    ["M9", 60.83, 46.15], ["M9", 60.83, 50.15], ["M9", 63.53, 38.15], ["M9", 63.53, 42.15], ["M9", 63.53, 46.15], ["M9", 63.53, 50.15],
    ["M9", 66.23, 38.15], ["M9", 66.23, 42.15], ["M9", 66.23, 46.15], ["M9", 66.23, 50.15], ["M9", 68.93, 38.15], ["M9", 68.93, 42.15],
    ["M9", 68.93, 46.15], ["M9", 68.93, 50.15], ["M9", 79.73, 13.14], ["M9", 79.73, 17.14], ["M9", 79.73, 21.14], ["M9", 79.73, 25.14],
    ["M9", 79.73, 63.15], ["M9", 79.73, 67.14], ["M9", 79.73, 71.14], ["M9", 79.73, 75.14], ["M9", 82.43, 13.14], ["M9", 82.43, 17.14],
    ["M9", 82.43, 21.14], ["M9", 82.43, 25.14], ["M9", 82.43, 63.15], ["M9", 82.43, 67.14], ["M9", 82.43, 71.14], ["M9", 82.43, 75.14],
    ["M9", 85.13, 13.14], ["M9", 85.13, 17.14], ["M9", 85.13, 21.14], ["M9", 85.13, 25.14], ["M9", 85.13, 63.15], ["M9", 85.13, 67.14],
    ["M9", 85.13, 71.14], ["M9", 85.13, 75.14], ["M9", 87.83, 13.14], ["M9", 87.83, 17.14], ["M9", 87.83, 21.14], ["M9", 87.83, 25.14],
    ["M9", 87.83, 63.15], ["M9", 87.83, 67.14], ["M9", 87.83, 71.14], ["M9", 87.83, 75.14], ["M9", 90.53, 13.14], ["M9", 90.53, 17.14],
    ["M9", 90.53, 21.14], ["M9", 90.53, 25.14], ["M9", 90.53, 63.15], ["M9", 90.53, 67.14], ["M9", 90.53, 71.14], ["M9", 90.53, 75.14],
    ["M9", 93.23, 13.14], ["M9", 93.23, 17.14], ["M9", 93.23, 21.14], ["M9", 93.23, 25.14], ["M9", 93.23, 63.15], ["M9", 93.23, 67.14],
    ["M9", 93.23, 71.14], ["M9", 93.23, 75.14], ["M9", 106.73, 38.15], ["M9", 106.73, 42.15], ["M9", 106.73, 46.15], ["M9", 106.73, 50.15],
    ["M9", 109.43, 38.15], ["M9", 109.43, 42.15], ["M9", 109.43, 46.15], ["M9", 109.43, 50.15], ["M9", 112.13, 38.15], ["M9", 112.13, 42.15],
    ["M9", 112.13, 46.15], ["M9", 112.13, 50.15], ["M9", 114.83, 38.15], ["M9", 114.83, 42.15], ["M9", 114.83, 46.15], ["M9", 114.83, 50.15],
    ["M9", 117.53, 38.15], ["M9", 117.53, 42.15], ["M9", 117.53, 46.15], ["M9", 117.53, 50.15], ["M9", 120.23, 38.15], ["M9", 120.23, 42.15],
    ["M9", 120.23, 46.15], ["M9", 120.23, 50.15], ["M9", 131.03, 13.14], ["M9", 131.03, 17.14], ["M9", 131.03, 21.14], ["M9", 131.03, 25.14],
    ["M9", 131.03, 63.15], ["M9", 131.03, 67.14], ["M9", 131.03, 71.14], ["M9", 131.03, 75.14], ["M9", 133.73, 13.14], ["M9", 133.73, 17.14],
    ["M9", 133.73, 21.14], ["M9", 133.73, 25.14], ["M9", 133.73, 63.15], ["M9", 133.73, 67.14], ["M9", 133.73, 71.14], ["M9", 133.73, 75.14],
    ["M9", 136.43, 13.14], ["M9", 136.43, 17.14], ["M9", 136.43, 21.14], ["M9", 136.43, 25.14], ["M9", 136.43, 63.15], ["M9", 136.43, 67.14],
    ["M9", 136.43, 71.14], ["M9", 136.43, 75.14], ["M9", 139.13, 13.14], ["M9", 139.13, 17.14], ["M9", 139.13, 21.14], ["M9", 139.13, 25.14],
    ["M9", 139.13, 63.15], ["M9", 139.13, 67.14], ["M9", 139.13, 71.14], ["M9", 139.13, 75.14], ["M9", 141.83, 13.14], ["M9", 141.83, 17.14],
    ["M9", 141.83, 21.14], ["M9", 141.83, 25.14], ["M9", 141.83, 63.15], ["M9", 141.83, 67.14], ["M9", 141.83, 71.14], ["M9", 141.83, 75.14],
    ["M9", 144.53, 13.14], ["M9", 144.53, 17.14], ["M9", 144.53, 21.14], ["M9", 144.53, 25.14], ["M9", 144.53, 63.15], ["M9", 144.53, 67.14],
    ["M9", 144.53, 71.14], ["M9", 144.53, 75.14], ["M9", 155.33, 38.15], ["M9", 155.33, 42.15], ["M9", 155.33, 46.15], ["M9", 155.33, 50.15],
    ["M9", 158.03, 38.15], ["M9", 158.03, 42.15], ["M9", 158.03, 46.15], ["M9", 158.03, 50.15], ["M9", 160.73, 38.15], ["M9", 160.73, 42.15],
    ["M9", 160.73, 46.15], ["M9", 160.73, 50.15], ["M9", 163.43, 38.15], ["M9", 163.43, 42.15], ["M9", 163.43, 46.15], ["M9", 163.43, 50.15],
    ["M9", 166.13, 38.15], ["M9", 166.13, 42.15], ["M9", 166.13, 46.15], ["M9", 166.13, 50.15], ["M9", 168.83, 38.15], ["M9", 168.83, 42.15],
    ["M9", 168.83, 46.15], ["M9", 168.83, 50.15], ["M9", 179.63, 13.14], ["M9", 179.63, 17.14], ["M9", 179.63, 21.14], ["M9", 179.63, 25.14],
    ["M9", 179.63, 63.15], ["M9", 179.63, 67.14], ["M9", 179.63, 71.14], ["M9", 179.63, 75.14], ["M9", 182.33, 13.14], ["M9", 182.33, 17.14],
    ["M9", 182.33, 21.14], ["M9", 182.33, 25.14], ["M9", 182.33, 63.15], ["M9", 182.33, 67.14], ["M9", 182.33, 71.14], ["M9", 182.33, 75.14],
    ["M9", 185.03, 13.14], ["M9", 185.03, 17.14], ["M9", 185.03, 21.14], ["M9", 185.03, 25.14], ["M9", 185.03, 63.15], ["M9", 185.03, 67.14],
    ["M9", 185.03, 71.14], ["M9", 185.03, 75.14], ["M9", 187.73, 13.14], ["M9", 187.73, 17.14], ["M9", 187.73, 21.14], ["M9", 187.73, 25.14],
    ["M9", 187.73, 63.15], ["M9", 187.73, 67.14], ["M9", 187.73, 71.14], ["M9", 187.73, 75.14], ["M9", 190.43, 13.14], ["M9", 190.43, 17.14],
    ["M9", 190.43, 21.14], ["M9", 190.43, 25.14], ["M9", 190.43, 63.15], ["M9", 190.43, 67.14], ["M9", 190.43, 71.14], ["M9", 190.43, 75.14],
    ["M9", 193.13, 13.14], ["M9", 193.13, 17.14], ["M9", 193.13, 21.14], ["M9", 193.13, 25.14], ["M9", 193.13, 63.15], ["M9", 193.13, 67.14],
    ["M9", 193.13, 71.14], ["M9", 193.13, 75.14], ["M9", 206.63, 38.15], ["M9", 206.63, 42.15], ["M9", 206.63, 46.15], ["M9", 206.63, 50.15],
    ["M9", 209.33, 38.15], ["M9", 209.33, 42.15], ["M9", 209.33, 46.15], ["M9", 209.33, 50.15], ["M9", 212.03, 38.15], ["M9", 212.03, 42.15],
    ["M9", 212.03, 46.15], ["M9", 212.03, 50.15], ["M9", 214.73, 38.15], ["M9", 214.73, 42.15], ["M9", 214.73, 46.15], ["M9", 214.73, 50.15],
    ["M9", 217.43, 38.15], ["M9", 217.43, 42.15], ["M9", 217.43, 46.15], ["M9", 217.43, 50.15], ["M9", 220.13, 38.15], ["M9", 220.13, 42.15],
    ["M9", 220.13, 46.15], ["M9", 220.13, 50.15], ["M9", 230.93, 13.14], ["M9", 230.93, 17.14], ["M9", 230.93, 21.14], ["M9", 230.93, 25.14],
    ["M9", 230.93, 63.15], ["M9", 230.93, 67.14], ["M9", 230.93, 71.14], ["M9", 230.93, 75.14], ["M9", 233.63, 13.14], ["M9", 233.63, 17.14],
    ["M9", 233.63, 21.14], ["M9", 233.63, 25.14], ["M9", 233.63, 63.15], ["M9", 233.63, 67.14], ["M9", 233.63, 71.14], ["M9", 233.63, 75.14],
    ["M9", 236.33, 13.14], ["M9", 236.33, 17.14], ["M9", 236.33, 21.14], ["M9", 236.33, 25.14], ["M9", 236.33, 63.15], ["M9", 236.33, 67.14],
    ["M9", 236.33, 71.14], ["M9", 236.33, 75.14], ["M9", 239.03, 13.14], ["M9", 239.03, 17.14], ["M9", 239.03, 21.14], ["M9", 239.03, 25.14],
    ["M9", 239.03, 63.15], ["M9", 239.03, 67.14], ["M9", 239.03, 71.14], ["M9", 239.03, 75.14], ["M9", 241.73, 13.14], ["M9", 241.73, 17.14],
    ["M9", 241.73, 21.14], ["M9", 241.73, 25.14], ["M9", 241.73, 63.15], ["M9", 241.73, 67.14], ["M9", 241.73, 71.14], ["M9", 241.73, 75.14],
    ["M9", 244.43, 13.14], ["M9", 244.43, 17.14], ["M9", 244.43, 21.14], ["M9", 244.43, 25.14], ["M9", 244.43, 63.15], ["M9", 244.43, 67.14],
    ["M9", 244.43, 71.14], ["M9", 244.43, 75.14], ["M9", 255.23, 38.15], ["M9", 255.23, 42.15], ["M9", 255.23, 46.15], ["M9", 255.23, 50.15],
    ["M9", 257.93, 38.15], ["M9", 257.93, 42.15], ["M9", 257.93, 46.15], ["M9", 257.93, 50.15], ["M9", 260.63, 38.15], ["M9", 260.63, 42.15],
    ["M9", 260.63, 46.15], ["M9", 260.63, 50.15], ["M9", 263.33, 38.15], ["M9", 263.33, 42.15], ["M9", 263.33, 46.15], ["M9", 263.33, 50.15],
    ["M9", 266.03, 38.15], ["M9", 266.03, 42.15], ["M9", 266.03, 46.15], ["M9", 266.03, 50.15], ["M9", 268.73, 38.15], ["M9", 268.73, 42.15],
    ["M9", 268.73, 46.15], ["M9", 268.73, 50.15], ["M9", 279.53, 13.14], ["M9", 279.53, 17.14], ["M9", 279.53, 21.14], ["M9", 279.53, 25.14],
    ["M9", 279.53, 63.15], ["M9", 279.53, 67.14], ["M9", 279.53, 71.14], ["M9", 279.53, 75.14], ["M9", 282.23, 13.14], ["M9", 282.23, 17.14],
    ["M9", 282.23, 21.14], ["M9", 282.23, 25.14], ["M9", 282.23, 63.15], ["M9", 282.23, 67.14], ["M9", 282.23, 71.14], ["M9", 282.23, 75.14],
    ["M9", 284.93, 13.14], ["M9", 284.93, 17.14], ["M9", 284.93, 21.14], ["M9", 284.93, 25.14], ["M9", 284.93, 63.15], ["M9", 284.93, 67.14],
    ["M9", 284.93, 71.14], ["M9", 284.93, 75.14], ["M9", 287.63, 13.14], ["M9", 287.63, 17.14], ["M9", 287.63, 21.14], ["M9", 287.63, 25.14],
    ["M9", 287.63, 63.15], ["M9", 287.63, 67.14], ["M9", 287.63, 71.14], ["M9", 287.63, 75.14], ["M9", 290.33, 13.14], ["M9", 290.33, 17.14],
    ["M9", 290.33, 21.14], ["M9", 290.33, 25.14], ["M9", 290.33, 63.15], ["M9", 290.33, 67.14], ["M9", 290.33, 71.14], ["M9", 290.33, 75.14],
    ["M9", 293.03, 13.14], ["M9", 293.03, 17.14], ["M9", 293.03, 21.14], ["M9", 293.03, 25.14], ["M9", 293.03, 63.15], ["M9", 293.03, 67.14],
    ["M9", 293.03, 71.14], ["M9", 293.03, 75.14], ["M9", 306.53, 38.15], ["M9", 306.53, 42.15], ["M9", 306.53, 46.15], ["M9", 306.53, 50.15],
    ["M9", 309.23, 38.15], ["M9", 309.23, 42.15], ["M9", 309.23, 46.15], ["M9", 309.23, 50.15], ["M9", 311.93, 38.15], ["M9", 311.93, 42.15],
    ["M9", 311.93, 46.15], ["M9", 311.93, 50.15], ["M9", 314.63, 38.15], ["M9", 314.63, 42.15], ["M9", 314.63, 46.15], ["M9", 314.63, 50.15],
    ["M9", 317.33, 38.15], ["M9", 317.33, 42.15], ["M9", 317.33, 46.15], ["M9", 317.33, 50.15], ["M9", 320.03, 38.15], ["M9", 320.03, 42.15],
    ["M9", 320.03, 46.15], ["M9", 320.03, 50.15], ["M9", 331.91, 13.14], ["M9", 331.91, 17.14], ["M9", 331.91, 21.14], ["M9", 331.91, 25.14],
    ["M9", 331.91, 63.15], ["M9", 331.91, 67.14], ["M9", 331.91, 71.14], ["M9", 331.91, 75.14], ["M9", 334.61, 13.14], ["M9", 334.61, 17.14],
    ["M9", 334.61, 21.14], ["M9", 334.61, 25.14], ["M9", 334.61, 63.15], ["M9", 334.61, 67.14], ["M9", 334.61, 71.14], ["M9", 334.61, 75.14],
    ["M9", 337.31, 13.14], ["M9", 337.31, 17.14], ["M9", 337.31, 21.14], ["M9", 337.31, 25.14], ["M9", 337.31, 63.15], ["M9", 337.31, 67.14],
    ["M9", 337.31, 71.14], ["M9", 337.31, 75.14], ["M9", 340.01, 13.14], ["M9", 340.01, 17.14], ["M9", 340.01, 21.14], ["M9", 340.01, 25.14],
    ["M9", 340.01, 63.15], ["M9", 340.01, 67.14], ["M9", 340.01, 71.14], ["M9", 340.01, 75.14], ["M9", 342.71, 13.14], ["M9", 342.71, 17.14],
    ["M9", 342.71, 21.14], ["M9", 342.71, 25.14], ["M9", 342.71, 63.15], ["M9", 342.71, 67.14], ["M9", 342.71, 71.14], ["M9", 342.71, 75.14],
    ["M9", 345.41, 13.14], ["M9", 345.41, 17.14], ["M9", 345.41, 21.14], ["M9", 345.41, 25.14], ["M9", 345.41, 63.15], ["M9", 345.41, 67.14],
    ["M9", 345.41, 71.14], ["M9", 345.41, 75.14], ["M9", 356.21, 38.15], ["M9", 356.21, 42.15], ["M9", 356.21, 46.15], ["M9", 356.21, 50.15],
    ["M9", 358.91, 38.15], ["M9", 358.91, 42.15], ["M9", 358.91, 46.15], ["M9", 358.91, 50.15], ["M9", 361.61, 38.15], ["M9", 361.61, 42.15],
    ["M9", 361.61, 46.15], ["M9", 361.61, 50.15], ["M9", 364.31, 38.15], ["M9", 364.31, 42.15], ["M9", 364.31, 46.15], ["M9", 364.31, 50.15],
    ["M9", 367.01, 38.15], ["M9", 367.01, 42.15], ["M9", 367.01, 46.15], ["M9", 367.01, 50.15], ["M9", 369.71, 38.15], ["M9", 369.71, 42.15],
    ["M9", 369.71, 46.15], ["M9", 369.71, 50.15], ["M9", 380.51, 13.14], ["M9", 380.51, 17.14], ["M9", 380.51, 21.14], ["M9", 380.51, 25.14],
    ["M9", 380.51, 63.15], ["M9", 380.51, 67.14], ["M9", 380.51, 71.14], ["M9", 380.51, 75.14], ["M9", 383.21, 13.14], ["M9", 383.21, 17.14],
    ["M9", 383.21, 21.14], ["M9", 383.21, 25.14], ["M9", 383.21, 63.15], ["M9", 383.21, 67.14], ["M9", 383.21, 71.14], ["M9", 383.21, 75.14],
    ["M9", 385.91, 13.14], ["M9", 385.91, 17.14], ["M9", 385.91, 21.14], ["M9", 385.91, 25.14], ["M9", 385.91, 63.15], ["M9", 385.91, 67.14],
    ["M9", 385.91, 71.14], ["M9", 385.91, 75.14], ["M9", 388.61, 13.14], ["M9", 388.61, 17.14], ["M9", 388.61, 21.14], ["M9", 388.61, 25.14],
    ["M9", 388.61, 63.15], ["M9", 388.61, 67.14], ["M9", 388.61, 71.14], ["M9", 388.61, 75.14], ["M9", 391.31, 13.14], ["M9", 391.31, 17.14],
    ["M9", 391.31, 21.14], ["M9", 391.31, 25.14], ["M9", 391.31, 63.15], ["M9", 391.31, 67.14], ["M9", 391.31, 71.14], ["M9", 391.31, 75.14],
    ["M9", 394.01, 13.14], ["M9", 394.01, 17.14], ["M9", 394.01, 21.14], ["M9", 394.01, 25.14], ["M9", 394.01, 63.15], ["M9", 394.01, 67.14],
    ["M9", 394.01, 71.14], ["M9", 394.01, 75.14], ["M9", 404.81, 38.15], ["M9", 404.81, 42.15], ["M9", 404.81, 46.15], ["M9", 404.81, 50.15],
    ["M9", 407.51, 38.15], ["M9", 407.51, 42.15], ["M9", 407.51, 46.15], ["M9", 407.51, 50.15], ["M9", 410.21, 38.15], ["M9", 410.21, 42.15],
    ["M9", 410.21, 46.15], ["M9", 410.21, 50.15], ["M9", 412.91, 38.15], ["M9", 412.91, 42.15], ["M9", 412.91, 46.15], ["M9", 412.91, 50.15],
    ["M9", 415.61, 38.15], ["M9", 415.61, 42.15], ["M9", 415.61, 46.15], ["M9", 415.61, 50.15], ["M9", 418.31, 38.15], ["M9", 418.31, 42.15],
    ["M9", 418.31, 46.15], ["M9", 418.31, 50.15], ["M9", 431.81, 13.14], ["M9", 431.81, 17.14], ["M9", 431.81, 21.14], ["M9", 431.81, 25.14],
    ["M9", 431.81, 63.15], ["M9", 431.81, 67.14], ["M9", 431.81, 71.14], ["M9", 431.81, 75.14], ["M9", 434.51, 13.14], ["M9", 434.51, 17.14],
    ["M9", 434.51, 21.14], ["M9", 434.51, 25.14], ["M9", 434.51, 63.15], ["M9", 434.51, 67.14], ["M9", 434.51, 71.14], ["M9", 434.51, 75.14],
    ["M9", 437.21, 13.14], ["M9", 437.21, 17.14], ["M9", 437.21, 21.14], ["M9", 437.21, 25.14], ["M9", 437.21, 63.15], ["M9", 437.21, 67.14],
    ["M9", 437.21, 71.14], ["M9", 437.21, 75.14], ["M9", 439.91, 13.14], ["M9", 439.91, 17.14], ["M9", 439.91, 21.14], ["M9", 439.91, 25.14],
    ["M9", 439.91, 63.15], ["M9", 439.91, 67.14], ["M9", 439.91, 71.14], ["M9", 439.91, 75.14], ["M9", 442.61, 13.14], ["M9", 442.61, 17.14],
    ["M9", 442.61, 21.14], ["M9", 442.61, 25.14], ["M9", 442.61, 63.15], ["M9", 442.61, 67.14], ["M9", 442.61, 71.14], ["M9", 442.61, 75.14],
    ["M9", 445.31, 13.14], ["M9", 445.31, 17.14], ["M9", 445.31, 21.14], ["M9", 445.31, 25.14], ["M9", 445.31, 63.15], ["M9", 445.31, 67.14],
    ["M9", 445.31, 71.14], ["M9", 445.31, 75.14], ["M9", 456.11, 38.15], ["M9", 456.11, 42.15], ["M9", 456.11, 46.15], ["M9", 456.11, 50.15],
    ["M9", 458.81, 38.15], ["M9", 458.81, 42.15], ["M9", 458.81, 46.15], ["M9", 458.81, 50.15], ["M9", 461.51, 38.15], ["M9", 461.51, 42.15],
    ["M9", 461.51, 46.15], ["M9", 461.51, 50.15], ["M9", 464.21, 38.15], ["M9", 464.21, 42.15], ["M9", 464.21, 46.15], ["M9", 464.21, 50.15],
    ["M9", 466.91, 38.15], ["M9", 466.91, 42.15], ["M9", 466.91, 46.15], ["M9", 466.91, 50.15], ["M9", 469.61, 38.15], ["M9", 469.61, 42.15],
    ["M9", 469.61, 46.15], ["M9", 469.61, 50.15], ["M9", 480.41, 13.14], ["M9", 480.41, 17.14], ["M9", 480.41, 21.14], ["M9", 480.41, 25.14],
    ["M9", 480.41, 63.15], ["M9", 480.41, 67.14], ["M9", 480.41, 71.14], ["M9", 480.41, 75.14], ["M9", 483.11, 13.14], ["M9", 483.11, 17.14],
    ["M9", 483.11, 21.14], ["M9", 483.11, 25.14], ["M9", 483.11, 63.15], ["M9", 483.11, 67.14], ["M9", 483.11, 71.14], ["M9", 483.11, 75.14],
    ["M9", 485.81, 13.14], ["M9", 485.81, 17.14], ["M9", 485.81, 21.14], ["M9", 485.81, 25.14], ["M9", 485.81, 63.15], ["M9", 485.81, 67.14],
    ["M9", 485.81, 71.14], ["M9", 485.81, 75.14], ["M9", 488.51, 13.14], ["M9", 488.51, 17.14], ["M9", 488.51, 21.14], ["M9", 488.51, 25.14],
    ["M9", 488.51, 63.15], ["M9", 488.51, 67.14], ["M9", 488.51, 71.14], ["M9", 488.51, 75.14], ["M9", 491.21, 13.14], ["M9", 491.21, 17.14],
    ["M9", 491.21, 21.14], ["M9", 491.21, 25.14], ["M9", 491.21, 63.15], ["M9", 491.21, 67.14], ["M9", 491.21, 71.14], ["M9", 491.21, 75.14],
    ["M9", 493.91, 13.14], ["M9", 493.91, 17.14], ["M9", 493.91, 21.14], ["M9", 493.91, 25.14], ["M9", 493.91, 63.15], ["M9", 493.91, 67.14],
    ["M9", 493.91, 71.14], ["M9", 493.91, 75.14], ["M9", 504.71, 38.15], ["M9", 504.71, 42.15], ["M9", 504.71, 46.15], ["M9", 504.71, 50.15],
    ["M9", 507.41, 38.15], ["M9", 507.41, 42.15], ["M9", 507.41, 46.15], ["M9", 507.41, 50.15], ["M9", 510.11, 38.15], ["M9", 510.11, 42.15],
    ["M9", 510.11, 46.15], ["M9", 510.11, 50.15], ["M9", 512.81, 38.15], ["M9", 512.81, 42.15], ["M9", 512.81, 46.15], ["M9", 512.81, 50.15],
    ["M9", 515.51, 38.15], ["M9", 515.51, 42.15], ["M9", 515.51, 46.15], ["M9", 515.51, 50.15], ["M9", 518.21, 38.15], ["M9", 518.21, 42.15],
    ["M9", 518.21, 46.15], ["M9", 518.21, 50.15], ["M9", 531.71, 13.14], ["M9", 531.71, 17.14], ["M9", 531.71, 21.14], ["M9", 531.71, 25.14],
    ["M9", 531.71, 63.15], ["M9", 531.71, 67.14], ["M9", 531.71, 71.14], ["M9", 531.71, 75.14], ["M9", 534.41, 13.14], ["M9", 534.41, 17.14],
    ["M9", 534.41, 21.14], ["M9", 534.41, 25.14], ["M9", 534.41, 63.15], ["M9", 534.41, 67.14], ["M9", 534.41, 71.14], ["M9", 534.41, 75.14],
    ["M9", 537.11, 13.14], ["M9", 537.11, 17.14], ["M9", 537.11, 21.14], ["M9", 537.11, 25.14], ["M9", 537.11, 63.15], ["M9", 537.11, 67.14],
    ["M9", 537.11, 71.14], ["M9", 537.11, 75.14], ["M9", 539.81, 13.14], ["M9", 539.81, 17.14], ["M9", 539.81, 21.14], ["M9", 539.81, 25.14],
    ["M9", 539.81, 63.15], ["M9", 539.81, 67.14], ["M9", 539.81, 71.14], ["M9", 539.81, 75.14], ["M9", 542.51, 13.14], ["M9", 542.51, 17.14],
    ["M9", 542.51, 21.14], ["M9", 542.51, 25.14], ["M9", 542.51, 63.15], ["M9", 542.51, 67.14], ["M9", 542.51, 71.14], ["M9", 542.51, 75.14],
    ["M9", 545.21, 13.14], ["M9", 545.21, 17.14], ["M9", 545.21, 21.14], ["M9", 545.21, 25.14], ["M9", 545.21, 63.15], ["M9", 545.21, 67.14],
    ["M9", 545.21, 71.14], ["M9", 545.21, 75.14], ["M9", 556.01, 38.15], ["M9", 556.01, 42.15], ["M9", 556.01, 46.15], ["M9", 556.01, 50.15],
    ["M9", 558.71, 38.15], ["M9", 558.71, 42.15], ["M9", 558.71, 46.15], ["M9", 558.71, 50.15], ["M9", 561.41, 38.15], ["M9", 561.41, 42.15],
    ["M9", 561.41, 46.15], ["M9", 561.41, 50.15], ["M9", 564.11, 38.15], ["M9", 564.11, 42.15], ["M9", 564.11, 46.15], ["M9", 564.11, 50.15],
    ["M9", 566.81, 38.15], ["M9", 566.81, 42.15], ["M9", 566.81, 46.15], ["M9", 566.81, 50.15], ["M9", 569.51, 38.15], ["M9", 569.51, 42.15],
    ["M9", 569.51, 46.15], ["M9", 569.51, 50.15], ["M9", 580.31, 13.14], ["M9", 580.31, 17.14], ["M9", 580.31, 21.14], ["M9", 580.31, 25.14],
    ["M9", 580.31, 63.15], ["M9", 580.31, 67.14], ["M9", 580.31, 71.14], ["M9", 580.31, 75.14], ["M9", 583.01, 13.14], ["M9", 583.01, 17.14],
    ["M9", 583.01, 21.14], ["M9", 583.01, 25.14], ["M9", 583.01, 63.15], ["M9", 583.01, 67.14], ["M9", 583.01, 71.14], ["M9", 583.01, 75.14],
    ["M9", 585.71, 13.14], ["M9", 585.71, 17.14], ["M9", 585.71, 21.14], ["M9", 585.71, 25.14], ["M9", 585.71, 63.15], ["M9", 585.71, 67.14],
    ["M9", 585.71, 71.14], ["M9", 585.71, 75.14], ["M9", 588.41, 13.14], ["M9", 588.41, 17.14], ["M9", 588.41, 21.14], ["M9", 588.41, 25.14],
    ["M9", 588.41, 63.15], ["M9", 588.41, 67.14], ["M9", 588.41, 71.14], ["M9", 588.41, 75.14], ["M9", 591.11, 13.14], ["M9", 591.11, 17.14],
    ["M9", 591.11, 21.14], ["M9", 591.11, 25.14], ["M9", 591.11, 63.15], ["M9", 591.11, 67.14], ["M9", 591.11, 71.14], ["M9", 591.11, 75.14],
    ["M9", 593.81, 13.14], ["M9", 593.81, 17.14], ["M9", 593.81, 21.14], ["M9", 593.81, 25.14], ["M9", 593.81, 63.15], ["M9", 593.81, 67.14],
    ["M9", 593.81, 71.14], ["M9", 593.81, 75.14], ["M9", 604.61, 38.15], ["M9", 604.61, 42.15], ["M9", 604.61, 46.15], ["M9", 604.61, 50.15],
    ["M9", 607.31, 38.15], ["M9", 607.31, 42.15], ["M9", 607.31, 46.15], ["M9", 607.31, 50.15], ["M9", 610.01, 38.15], ["M9", 610.01, 42.15],
    ["M9", 610.01, 46.15], ["M9", 610.01, 50.15], ["M9", 612.71, 38.15], ["M9", 612.71, 42.15], ["M9", 612.71, 46.15], ["M9", 612.71, 50.15],
    ["M9", 615.41, 38.15], ["M9", 615.41, 42.15], ["M9", 615.41, 46.15], ["M9", 615.41, 50.15], ["M9", 618.11, 38.15], ["M9", 618.11, 42.15],
    ["M9", 618.11, 46.15], ["M9", 618.11, 50.15], ["M9", 631.61, 13.14], ["M9", 631.61, 17.14], ["M9", 631.61, 21.14], ["M9", 631.61, 25.14],
    ["M9", 631.61, 63.15], ["M9", 631.61, 67.14], ["M9", 631.61, 71.14], ["M9", 631.61, 75.14], ["M9", 634.31, 13.14], ["M9", 634.31, 17.14],
    ["M9", 634.31, 21.14], ["M9", 634.31, 25.14], ["M9", 634.31, 63.15], ["M9", 634.31, 67.14], ["M9", 634.31, 71.14], ["M9", 634.31, 75.14],
    ["M9", 637.01, 13.14], ["M9", 637.01, 17.14], ["M9", 637.01, 21.14], ["M9", 637.01, 25.14], ["M9", 637.01, 63.15], ["M9", 637.01, 67.14],
    ["M9", 637.01, 71.14], ["M9", 637.01, 75.14], ["M9", 639.71, 13.14], ["M9", 639.71, 17.14], ["M9", 639.71, 21.14], ["M9", 639.71, 25.14],
    ["M9", 639.71, 63.15], ["M9", 639.71, 67.14], ["M9", 639.71, 71.14], ["M9", 639.71, 75.14], ["M9", 642.41, 13.14], ["M9", 642.41, 17.14],
    ["M9", 642.41, 21.14], ["M9", 642.41, 25.14], ["M9", 642.41, 63.15], ["M9", 642.41, 67.14], ["M9", 642.41, 71.14], ["M9", 642.41, 75.14],
    ["M9", 645.11, 13.14], ["M9", 645.11, 17.14], ["M9", 645.11, 21.14], ["M9", 645.11, 25.14], ["M9", 645.11, 63.15], ["M9", 645.11, 67.14],
    ["M9", 645.11, 71.14], ["M9", 645.11, 75.14],
]

# MACROS
# The hardened block, by the committed hand-off views, which make views writes from its final database and sign-off
# parasitics.
[[macro]]
name = "nbldpc"
lef = "$views/nbldpc.lef"
gds = "$block/final.gds"
lib = { slow = "$views/nbldpc_ss.lib", typical = "$views/nbldpc_tt.lib", fast = "$views/nbldpc_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["strip/tb/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "$views/nbldpc.lef"
built = "$built_views/nbldpc.lef"

[[rebuilt]]
committed = "$views/nbldpc_*.lib"
built = "$built_views/nbldpc_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# CROSSINGS
# The synchronizers sit inside the hardened copies, where the block's own sign-off checks them as a reset crossing.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_west.core_rst_n", "u_east.core_rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters each copy through that copy's two-flop synchronizer"

# FUNCTION
# The pair's bench drives both copies through their ports, so the logic behind the ports is measured here: the
# forwarding register, the input and output stages, the register block and the link between the clock domains. The
# decoding core of each copy is covered by the block's own bench in the block's sign-off, which one short run of two
# frames cannot repeat. The wrappers of the clock gates and memories hold no line or branch to exclude.
[[coverage.exclude]]
module = "nbldpc_input_sort"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_lane_message"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_lane_select"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_lane"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_check_update"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_sequencer"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_router"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc_decision_buffer"
reason = "covered by the block's own bench in the block's sign-off"

[[coverage.exclude]]
module = "nbldpc"
reason = "covered by the block's own bench in the block's sign-off"

[[mutants.keep]]
module = "nbldpc"
reason = "each copy's logic is mutated against the block's own bench in the block's sign-off; the pair's mutants lie on its own connections"
