include = "signoff/nbldpc.limits.toml"
design = "designs/nbldpc.json"

[files]
synth = "build/nbldpc/synth/nbldpc.v"
def = "build/nbldpc/finish/final.def"
gds = "build/nbldpc/finish/final.gds"

# POWER
# The chip feeds the block from an area array of 16 um bumps at a 25 um pitch, VDD and VSS in a checkerboard. The
# feed points lie on the M9 straps under each bump, four to a strap, and are written by scripts/bump_sources.py from
# the final layout.
[power]
sources.VDD = [
    ["M9", 5.13, 2.27], ["M9", 5.13, 6.26], ["M9", 5.13, 10.27], ["M9", 5.13, 14.27], ["M9", 5.13, 52.27], ["M9", 5.13, 56.27],
    ["M9", 5.13, 60.27], ["M9", 5.13, 64.27], ["M9", 7.83, 2.27], ["M9", 7.83, 6.26], ["M9", 7.83, 10.27], ["M9", 7.83, 14.27],
    ["M9", 7.83, 52.27], ["M9", 7.83, 56.27], ["M9", 7.83, 60.27], ["M9", 7.83, 64.27], ["M9", 10.53, 2.27], ["M9", 10.53, 6.26],
    ["M9", 10.53, 10.27], ["M9", 10.53, 14.27], ["M9", 10.53, 52.27], ["M9", 10.53, 56.27], ["M9", 10.53, 60.27], ["M9", 10.53, 64.27],
    ["M9", 13.23, 2.27], ["M9", 13.23, 6.26], ["M9", 13.23, 10.27], ["M9", 13.23, 14.27], ["M9", 13.23, 52.27], ["M9", 13.23, 56.27],
    ["M9", 13.23, 60.27], ["M9", 13.23, 64.27], ["M9", 15.93, 2.27], ["M9", 15.93, 6.26], ["M9", 15.93, 10.27], ["M9", 15.93, 14.27],
    ["M9", 15.93, 52.27], ["M9", 15.93, 56.27], ["M9", 15.93, 60.27], ["M9", 15.93, 64.27], ["M9", 18.63, 2.27], ["M9", 18.63, 6.26],
    ["M9", 18.63, 10.27], ["M9", 18.63, 14.27], ["M9", 18.63, 52.27], ["M9", 18.63, 56.27], ["M9", 18.63, 60.27], ["M9", 18.63, 64.27],
    ["M9", 32.13, 27.27], ["M9", 32.13, 31.27], ["M9", 32.13, 35.27], ["M9", 32.13, 39.27], ["M9", 32.13, 77.27], ["M9", 32.13, 81.27],
    ["M9", 32.13, 85.27], ["M9", 32.13, 89.27], ["M9", 34.83, 27.27], ["M9", 34.83, 31.27], ["M9", 34.83, 35.27], ["M9", 34.83, 39.27],
    ["M9", 34.83, 77.27], ["M9", 34.83, 81.27], ["M9", 34.83, 85.27], ["M9", 34.83, 89.27], ["M9", 37.53, 27.27], ["M9", 37.53, 31.27],
    ["M9", 37.53, 35.27], ["M9", 37.53, 39.27], ["M9", 37.53, 77.27], ["M9", 37.53, 81.27], ["M9", 37.53, 85.27], ["M9", 37.53, 89.27],
    ["M9", 40.23, 27.27], ["M9", 40.23, 31.27], ["M9", 40.23, 35.27], ["M9", 40.23, 39.27], ["M9", 40.23, 77.27], ["M9", 40.23, 81.27],
    ["M9", 40.23, 85.27], ["M9", 40.23, 89.27], ["M9", 42.93, 27.27], ["M9", 42.93, 31.27], ["M9", 42.93, 35.27], ["M9", 42.93, 39.27],
    ["M9", 42.93, 77.27], ["M9", 42.93, 81.27], ["M9", 42.93, 85.27], ["M9", 42.93, 89.27], ["M9", 56.43, 2.27], ["M9", 56.43, 6.26],
    ["M9", 56.43, 10.27], ["M9", 56.43, 14.27], ["M9", 56.43, 52.27], ["M9", 56.43, 56.27], ["M9", 56.43, 60.27], ["M9", 56.43, 64.27],
    ["M9", 59.13, 2.27], ["M9", 59.13, 6.26], ["M9", 59.13, 10.27], ["M9", 59.13, 14.27], ["M9", 59.13, 52.27], ["M9", 59.13, 56.27],
    ["M9", 59.13, 60.27], ["M9", 59.13, 64.27], ["M9", 61.83, 2.27], ["M9", 61.83, 6.26], ["M9", 61.83, 10.27], ["M9", 61.83, 14.27],
    ["M9", 61.83, 52.27], ["M9", 61.83, 56.27], ["M9", 61.83, 60.27], ["M9", 61.83, 64.27], ["M9", 64.53, 2.27], ["M9", 64.53, 6.26],
    ["M9", 64.53, 10.27], ["M9", 64.53, 14.27], ["M9", 64.53, 52.27], ["M9", 64.53, 56.27], ["M9", 64.53, 60.27], ["M9", 64.53, 64.27],
    ["M9", 67.23, 2.27], ["M9", 67.23, 6.26], ["M9", 67.23, 10.27], ["M9", 67.23, 14.27], ["M9", 67.23, 52.27], ["M9", 67.23, 56.27],
    ["M9", 67.23, 60.27], ["M9", 67.23, 64.27], ["M9", 69.93, 2.27], ["M9", 69.93, 6.26], ["M9", 69.93, 10.27], ["M9", 69.93, 14.27],
    ["M9", 69.93, 52.27], ["M9", 69.93, 56.27], ["M9", 69.93, 60.27], ["M9", 69.93, 64.27], ["M9", 80.73, 27.27], ["M9", 80.73, 31.27],
    ["M9", 80.73, 35.27], ["M9", 80.73, 39.27], ["M9", 80.73, 77.27], ["M9", 80.73, 81.27], ["M9", 80.73, 85.27], ["M9", 80.73, 89.27],
    ["M9", 83.43, 27.27], ["M9", 83.43, 31.27], ["M9", 83.43, 35.27], ["M9", 83.43, 39.27], ["M9", 83.43, 77.27], ["M9", 83.43, 81.27],
    ["M9", 83.43, 85.27], ["M9", 83.43, 89.27], ["M9", 86.13, 27.27], ["M9", 86.13, 31.27], ["M9", 86.13, 35.27], ["M9", 86.13, 39.27],
    ["M9", 86.13, 77.27], ["M9", 86.13, 81.27], ["M9", 86.13, 85.27], ["M9", 86.13, 89.27], ["M9", 88.83, 27.27], ["M9", 88.83, 31.27],
    ["M9", 88.83, 35.27], ["M9", 88.83, 39.27], ["M9", 88.83, 77.27], ["M9", 88.83, 81.27], ["M9", 88.83, 85.27], ["M9", 88.83, 89.27],
    ["M9", 91.53, 27.27], ["M9", 91.53, 31.27], ["M9", 91.53, 35.27], ["M9", 91.53, 39.27], ["M9", 91.53, 77.27], ["M9", 91.53, 81.27],
    ["M9", 91.53, 85.27], ["M9", 91.53, 89.27], ["M9", 94.23, 27.27], ["M9", 94.23, 31.27], ["M9", 94.23, 35.27], ["M9", 94.23, 39.27],
    ["M9", 94.23, 77.27], ["M9", 94.23, 81.27], ["M9", 94.23, 85.27], ["M9", 94.23, 89.27], ["M9", 105.03, 2.27], ["M9", 105.03, 6.26],
    ["M9", 105.03, 10.27], ["M9", 105.03, 14.27], ["M9", 105.03, 52.27], ["M9", 105.03, 56.27], ["M9", 105.03, 60.27], ["M9", 105.03, 64.27],
    ["M9", 107.73, 2.27], ["M9", 107.73, 6.26], ["M9", 107.73, 10.27], ["M9", 107.73, 14.27], ["M9", 107.73, 52.27], ["M9", 107.73, 56.27],
    ["M9", 107.73, 60.27], ["M9", 107.73, 64.27], ["M9", 110.43, 2.27], ["M9", 110.43, 6.26], ["M9", 110.43, 10.27], ["M9", 110.43, 14.27],
    ["M9", 110.43, 52.27], ["M9", 110.43, 56.27], ["M9", 110.43, 60.27], ["M9", 110.43, 64.27], ["M9", 113.13, 2.27], ["M9", 113.13, 6.26],
    ["M9", 113.13, 10.27], ["M9", 113.13, 14.27], ["M9", 113.13, 52.27], ["M9", 113.13, 56.27], ["M9", 113.13, 60.27], ["M9", 113.13, 64.27],
    ["M9", 115.83, 2.27], ["M9", 115.83, 6.26], ["M9", 115.83, 10.27], ["M9", 115.83, 14.27], ["M9", 115.83, 52.27], ["M9", 115.83, 56.27],
    ["M9", 115.83, 60.27], ["M9", 115.83, 64.27], ["M9", 118.53, 2.27], ["M9", 118.53, 6.26], ["M9", 118.53, 10.27], ["M9", 118.53, 14.27],
    ["M9", 118.53, 52.27], ["M9", 118.53, 56.27], ["M9", 118.53, 60.27], ["M9", 118.53, 64.27], ["M9", 132.03, 27.27], ["M9", 132.03, 31.27],
    ["M9", 132.03, 35.27], ["M9", 132.03, 39.27], ["M9", 132.03, 77.27], ["M9", 132.03, 81.27], ["M9", 132.03, 85.27], ["M9", 132.03, 89.27],
    ["M9", 134.73, 27.27], ["M9", 134.73, 31.27], ["M9", 134.73, 35.27], ["M9", 134.73, 39.27], ["M9", 134.73, 77.27], ["M9", 134.73, 81.27],
    ["M9", 134.73, 85.27], ["M9", 134.73, 89.27], ["M9", 137.43, 27.27], ["M9", 137.43, 31.27], ["M9", 137.43, 35.27], ["M9", 137.43, 39.27],
    ["M9", 137.43, 77.27], ["M9", 137.43, 81.27], ["M9", 137.43, 85.27], ["M9", 137.43, 89.27], ["M9", 140.13, 27.27], ["M9", 140.13, 31.27],
    ["M9", 140.13, 35.27], ["M9", 140.13, 39.27], ["M9", 140.13, 77.27], ["M9", 140.13, 81.27], ["M9", 140.13, 85.27], ["M9", 140.13, 89.27],
    ["M9", 142.83, 27.27], ["M9", 142.83, 31.27], ["M9", 142.83, 35.27], ["M9", 142.83, 39.27], ["M9", 142.83, 77.27], ["M9", 142.83, 81.27],
    ["M9", 142.83, 85.27], ["M9", 142.83, 89.27], ["M9", 156.33, 2.27], ["M9", 156.33, 6.26], ["M9", 156.33, 10.27], ["M9", 156.33, 14.27],
    ["M9", 156.33, 52.27], ["M9", 156.33, 56.27], ["M9", 156.33, 60.27], ["M9", 156.33, 64.27], ["M9", 159.03, 2.27], ["M9", 159.03, 6.26],
    ["M9", 159.03, 10.27], ["M9", 159.03, 14.27], ["M9", 159.03, 52.27], ["M9", 159.03, 56.27], ["M9", 159.03, 60.27], ["M9", 159.03, 64.27],
    ["M9", 161.73, 2.27], ["M9", 161.73, 6.26], ["M9", 161.73, 10.27], ["M9", 161.73, 14.27], ["M9", 161.73, 52.27], ["M9", 161.73, 56.27],
    ["M9", 161.73, 60.27], ["M9", 161.73, 64.27], ["M9", 164.43, 2.27], ["M9", 164.43, 6.26], ["M9", 164.43, 10.27], ["M9", 164.43, 14.27],
    ["M9", 164.43, 52.27], ["M9", 164.43, 56.27], ["M9", 164.43, 60.27], ["M9", 164.43, 64.27], ["M9", 167.13, 2.27], ["M9", 167.13, 6.26],
    ["M9", 167.13, 10.27], ["M9", 167.13, 14.27], ["M9", 167.13, 52.27], ["M9", 167.13, 56.27], ["M9", 167.13, 60.27], ["M9", 167.13, 64.27],
    ["M9", 169.83, 2.27], ["M9", 169.83, 6.26], ["M9", 169.83, 10.27], ["M9", 169.83, 14.27], ["M9", 169.83, 52.27], ["M9", 169.83, 56.27],
    ["M9", 169.83, 60.27], ["M9", 169.83, 64.27], ["M9", 180.63, 27.27], ["M9", 180.63, 31.27], ["M9", 180.63, 35.27], ["M9", 180.63, 39.27],
    ["M9", 180.63, 77.27], ["M9", 180.63, 81.27], ["M9", 180.63, 85.27], ["M9", 180.63, 89.27], ["M9", 183.33, 27.27], ["M9", 183.33, 31.27],
    ["M9", 183.33, 35.27], ["M9", 183.33, 39.27], ["M9", 183.33, 77.27], ["M9", 183.33, 81.27], ["M9", 183.33, 85.27], ["M9", 183.33, 89.27],
    ["M9", 186.03, 27.27], ["M9", 186.03, 31.27], ["M9", 186.03, 35.27], ["M9", 186.03, 39.27], ["M9", 186.03, 77.27], ["M9", 186.03, 81.27],
    ["M9", 186.03, 85.27], ["M9", 186.03, 89.27], ["M9", 188.73, 27.27], ["M9", 188.73, 31.27], ["M9", 188.73, 35.27], ["M9", 188.73, 39.27],
    ["M9", 188.73, 77.27], ["M9", 188.73, 81.27], ["M9", 188.73, 85.27], ["M9", 188.73, 89.27], ["M9", 191.43, 27.27], ["M9", 191.43, 31.27],
    ["M9", 191.43, 35.27], ["M9", 191.43, 39.27], ["M9", 191.43, 77.27], ["M9", 191.43, 81.27], ["M9", 191.43, 85.27], ["M9", 191.43, 89.27],
    ["M9", 194.13, 27.27], ["M9", 194.13, 31.27], ["M9", 194.13, 35.27], ["M9", 194.13, 39.27], ["M9", 194.13, 77.27], ["M9", 194.13, 81.27],
    ["M9", 194.13, 85.27], ["M9", 194.13, 89.27], ["M9", 204.93, 2.27], ["M9", 204.93, 6.26], ["M9", 204.93, 10.27], ["M9", 204.93, 14.27],
    ["M9", 204.93, 52.27], ["M9", 204.93, 56.27], ["M9", 204.93, 60.27], ["M9", 204.93, 64.27], ["M9", 207.63, 2.27], ["M9", 207.63, 6.26],
    ["M9", 207.63, 10.27], ["M9", 207.63, 14.27], ["M9", 207.63, 52.27], ["M9", 207.63, 56.27], ["M9", 207.63, 60.27], ["M9", 207.63, 64.27],
    ["M9", 210.33, 2.27], ["M9", 210.33, 6.26], ["M9", 210.33, 10.27], ["M9", 210.33, 14.27], ["M9", 210.33, 52.27], ["M9", 210.33, 56.27],
    ["M9", 210.33, 60.27], ["M9", 210.33, 64.27], ["M9", 213.03, 2.27], ["M9", 213.03, 6.26], ["M9", 213.03, 10.27], ["M9", 213.03, 14.27],
    ["M9", 213.03, 52.27], ["M9", 213.03, 56.27], ["M9", 213.03, 60.27], ["M9", 213.03, 64.27], ["M9", 215.73, 2.27], ["M9", 215.73, 6.26],
    ["M9", 215.73, 10.27], ["M9", 215.73, 14.27], ["M9", 215.73, 52.27], ["M9", 215.73, 56.27], ["M9", 215.73, 60.27], ["M9", 215.73, 64.27],
    ["M9", 218.43, 2.27], ["M9", 218.43, 6.26], ["M9", 218.43, 10.27], ["M9", 218.43, 14.27], ["M9", 218.43, 52.27], ["M9", 218.43, 56.27],
    ["M9", 218.43, 60.27], ["M9", 218.43, 64.27], ["M9", 231.93, 27.27], ["M9", 231.93, 31.27], ["M9", 231.93, 35.27], ["M9", 231.93, 39.27],
    ["M9", 231.93, 77.27], ["M9", 231.93, 81.27], ["M9", 231.93, 85.27], ["M9", 231.93, 89.27], ["M9", 234.63, 27.27], ["M9", 234.63, 31.27],
    ["M9", 234.63, 35.27], ["M9", 234.63, 39.27], ["M9", 234.63, 77.27], ["M9", 234.63, 81.27], ["M9", 234.63, 85.27], ["M9", 234.63, 89.27],
    ["M9", 237.33, 27.27], ["M9", 237.33, 31.27], ["M9", 237.33, 35.27], ["M9", 237.33, 39.27], ["M9", 237.33, 77.27], ["M9", 237.33, 81.27],
    ["M9", 237.33, 85.27], ["M9", 237.33, 89.27], ["M9", 240.03, 27.27], ["M9", 240.03, 31.27], ["M9", 240.03, 35.27], ["M9", 240.03, 39.27],
    ["M9", 240.03, 77.27], ["M9", 240.03, 81.27], ["M9", 240.03, 85.27], ["M9", 240.03, 89.27], ["M9", 242.73, 27.27], ["M9", 242.73, 31.27],
    ["M9", 242.73, 35.27], ["M9", 242.73, 39.27], ["M9", 242.73, 77.27], ["M9", 242.73, 81.27], ["M9", 242.73, 85.27], ["M9", 242.73, 89.27],
    ["M9", 245.43, 27.27], ["M9", 245.43, 31.27], ["M9", 245.43, 35.27], ["M9", 245.43, 39.27], ["M9", 245.43, 77.27], ["M9", 245.43, 81.27],
    ["M9", 245.43, 85.27], ["M9", 245.43, 89.27], ["M9", 256.23, 2.27], ["M9", 256.23, 6.26], ["M9", 256.23, 10.27], ["M9", 256.23, 14.27],
    ["M9", 256.23, 52.27], ["M9", 256.23, 56.27], ["M9", 256.23, 60.27], ["M9", 256.23, 64.27], ["M9", 258.93, 2.27], ["M9", 258.93, 6.26],
    ["M9", 258.93, 10.27], ["M9", 258.93, 14.27], ["M9", 258.93, 52.27], ["M9", 258.93, 56.27], ["M9", 258.93, 60.27], ["M9", 258.93, 64.27],
    ["M9", 261.63, 2.27], ["M9", 261.63, 6.26], ["M9", 261.63, 10.27], ["M9", 261.63, 14.27], ["M9", 261.63, 52.27], ["M9", 261.63, 56.27],
    ["M9", 261.63, 60.27], ["M9", 261.63, 64.27], ["M9", 264.33, 2.27], ["M9", 264.33, 6.26], ["M9", 264.33, 10.27], ["M9", 264.33, 14.27],
    ["M9", 264.33, 52.27], ["M9", 264.33, 56.27], ["M9", 264.33, 60.27], ["M9", 264.33, 64.27], ["M9", 267.03, 2.27], ["M9", 267.03, 6.26],
    ["M9", 267.03, 10.27], ["M9", 267.03, 14.27], ["M9", 267.03, 52.27], ["M9", 267.03, 56.27], ["M9", 267.03, 60.27], ["M9", 267.03, 64.27],
    ["M9", 269.73, 2.27], ["M9", 269.73, 6.26], ["M9", 269.73, 10.27], ["M9", 269.73, 14.27], ["M9", 269.73, 52.27], ["M9", 269.73, 56.27],
    ["M9", 269.73, 60.27], ["M9", 269.73, 64.27],
]
sources.VSS = [
    ["M9", 6.48, 27.27], ["M9", 6.48, 31.27], ["M9", 6.48, 35.27], ["M9", 6.48, 39.27], ["M9", 6.48, 77.27], ["M9", 6.48, 81.27],
    ["M9", 6.48, 85.27], ["M9", 6.48, 89.27], ["M9", 9.18, 27.27], ["M9", 9.18, 31.27], ["M9", 9.18, 35.27], ["M9", 9.18, 39.27],
    ["M9", 9.18, 77.27], ["M9", 9.18, 81.27], ["M9", 9.18, 85.27], ["M9", 9.18, 89.27], ["M9", 11.88, 27.27], ["M9", 11.88, 31.27],
    ["M9", 11.88, 35.27], ["M9", 11.88, 39.27], ["M9", 11.88, 77.27], ["M9", 11.88, 81.27], ["M9", 11.88, 85.27], ["M9", 11.88, 89.27],
    ["M9", 14.58, 27.27], ["M9", 14.58, 31.27], ["M9", 14.58, 35.27], ["M9", 14.58, 39.27], ["M9", 14.58, 77.27], ["M9", 14.58, 81.27],
    ["M9", 14.58, 85.27], ["M9", 14.58, 89.27], ["M9", 17.28, 27.27], ["M9", 17.28, 31.27], ["M9", 17.28, 35.27], ["M9", 17.28, 39.27],
    ["M9", 17.28, 77.27], ["M9", 17.28, 81.27], ["M9", 17.28, 85.27], ["M9", 17.28, 89.27], ["M9", 19.98, 27.27], ["M9", 19.98, 31.27],
    ["M9", 19.98, 35.27], ["M9", 19.98, 39.27], ["M9", 19.98, 77.27], ["M9", 19.98, 81.27], ["M9", 19.98, 85.27], ["M9", 19.98, 89.27],
    ["M9", 30.78, 2.27], ["M9", 30.78, 6.26], ["M9", 30.78, 10.27], ["M9", 30.78, 14.27], ["M9", 30.78, 52.27], ["M9", 30.78, 56.27],
    ["M9", 30.78, 60.27], ["M9", 30.78, 64.27], ["M9", 33.48, 2.27], ["M9", 33.48, 6.26], ["M9", 33.48, 10.27], ["M9", 33.48, 14.27],
    ["M9", 33.48, 52.27], ["M9", 33.48, 56.27], ["M9", 33.48, 60.27], ["M9", 33.48, 64.27], ["M9", 36.18, 2.27], ["M9", 36.18, 6.26],
    ["M9", 36.18, 10.27], ["M9", 36.18, 14.27], ["M9", 36.18, 52.27], ["M9", 36.18, 56.27], ["M9", 36.18, 60.27], ["M9", 36.18, 64.27],
    ["M9", 38.88, 2.27], ["M9", 38.88, 6.26], ["M9", 38.88, 10.27], ["M9", 38.88, 14.27], ["M9", 38.88, 52.27], ["M9", 38.88, 56.27],
    ["M9", 38.88, 60.27], ["M9", 38.88, 64.27], ["M9", 41.58, 2.27], ["M9", 41.58, 6.26], ["M9", 41.58, 10.27], ["M9", 41.58, 14.27],
    ["M9", 41.58, 52.27], ["M9", 41.58, 56.27], ["M9", 41.58, 60.27], ["M9", 41.58, 64.27], ["M9", 44.28, 2.27], ["M9", 44.28, 6.26],
    ["M9", 44.28, 10.27], ["M9", 44.28, 14.27], ["M9", 44.28, 52.27], ["M9", 44.28, 56.27], ["M9", 44.28, 60.27], ["M9", 44.28, 64.27],
    ["M9", 55.08, 27.27], ["M9", 55.08, 31.27], ["M9", 55.08, 35.27], ["M9", 55.08, 39.27], ["M9", 55.08, 77.27], ["M9", 55.08, 81.27],
    ["M9", 55.08, 85.27], ["M9", 55.08, 89.27], ["M9", 57.78, 27.27], ["M9", 57.78, 31.27], ["M9", 57.78, 35.27], ["M9", 57.78, 39.27],
    ["M9", 57.78, 77.27], ["M9", 57.78, 81.27], ["M9", 57.78, 85.27], ["M9", 57.78, 89.27], ["M9", 60.48, 27.27], ["M9", 60.48, 31.27],
    ["M9", 60.48, 35.27], ["M9", 60.48, 39.27], ["M9", 60.48, 77.27], ["M9", 60.48, 81.27], ["M9", 60.48, 85.27], ["M9", 60.48, 89.27],
    ["M9", 63.18, 27.27], ["M9", 63.18, 31.27], ["M9", 63.18, 35.27], ["M9", 63.18, 39.27], ["M9", 63.18, 77.27], ["M9", 63.18, 81.27],
    ["M9", 63.18, 85.27], ["M9", 63.18, 89.27], ["M9", 65.88, 27.27], ["M9", 65.88, 31.27], ["M9", 65.88, 35.27], ["M9", 65.88, 39.27],
    ["M9", 65.88, 77.27], ["M9", 65.88, 81.27], ["M9", 65.88, 85.27], ["M9", 65.88, 89.27], ["M9", 68.58, 27.27], ["M9", 68.58, 31.27],
    ["M9", 68.58, 35.27], ["M9", 68.58, 39.27], ["M9", 68.58, 77.27], ["M9", 68.58, 81.27], ["M9", 68.58, 85.27], ["M9", 68.58, 89.27],
    ["M9", 82.08, 2.27], ["M9", 82.08, 6.26], ["M9", 82.08, 10.27], ["M9", 82.08, 14.27], ["M9", 82.08, 52.27], ["M9", 82.08, 56.27],
    ["M9", 82.08, 60.27], ["M9", 82.08, 64.27], ["M9", 84.78, 2.27], ["M9", 84.78, 6.26], ["M9", 84.78, 10.27], ["M9", 84.78, 14.27],
    ["M9", 84.78, 52.27], ["M9", 84.78, 56.27], ["M9", 84.78, 60.27], ["M9", 84.78, 64.27], ["M9", 87.48, 2.27], ["M9", 87.48, 6.26],
    ["M9", 87.48, 10.27], ["M9", 87.48, 14.27], ["M9", 87.48, 52.27], ["M9", 87.48, 56.27], ["M9", 87.48, 60.27], ["M9", 87.48, 64.27],
    ["M9", 90.18, 2.27], ["M9", 90.18, 6.26], ["M9", 90.18, 10.27], ["M9", 90.18, 14.27], ["M9", 90.18, 52.27], ["M9", 90.18, 56.27],
    ["M9", 90.18, 60.27], ["M9", 90.18, 64.27], ["M9", 92.88, 2.27], ["M9", 92.88, 6.26], ["M9", 92.88, 10.27], ["M9", 92.88, 14.27],
    ["M9", 92.88, 52.27], ["M9", 92.88, 56.27], ["M9", 92.88, 60.27], ["M9", 92.88, 64.27], ["M9", 106.38, 27.27], ["M9", 106.38, 31.27],
    ["M9", 106.38, 35.27], ["M9", 106.38, 39.27], ["M9", 106.38, 77.27], ["M9", 106.38, 81.27], ["M9", 106.38, 85.27], ["M9", 106.38, 89.27],
    ["M9", 109.08, 27.27], ["M9", 109.08, 31.27], ["M9", 109.08, 35.27], ["M9", 109.08, 39.27], ["M9", 109.08, 77.27], ["M9", 109.08, 81.27],
    ["M9", 109.08, 85.27], ["M9", 109.08, 89.27], ["M9", 111.78, 27.27], ["M9", 111.78, 31.27], ["M9", 111.78, 35.27], ["M9", 111.78, 39.27],
    ["M9", 111.78, 77.27], ["M9", 111.78, 81.27], ["M9", 111.78, 85.27], ["M9", 111.78, 89.27], ["M9", 114.48, 27.27], ["M9", 114.48, 31.27],
    ["M9", 114.48, 35.27], ["M9", 114.48, 39.27], ["M9", 114.48, 77.27], ["M9", 114.48, 81.27], ["M9", 114.48, 85.27], ["M9", 114.48, 89.27],
    ["M9", 117.18, 27.27], ["M9", 117.18, 31.27], ["M9", 117.18, 35.27], ["M9", 117.18, 39.27], ["M9", 117.18, 77.27], ["M9", 117.18, 81.27],
    ["M9", 117.18, 85.27], ["M9", 117.18, 89.27], ["M9", 119.88, 27.27], ["M9", 119.88, 31.27], ["M9", 119.88, 35.27], ["M9", 119.88, 39.27],
    ["M9", 119.88, 77.27], ["M9", 119.88, 81.27], ["M9", 119.88, 85.27], ["M9", 119.88, 89.27], ["M9", 130.68, 2.27], ["M9", 130.68, 6.26],
    ["M9", 130.68, 10.27], ["M9", 130.68, 14.27], ["M9", 130.68, 52.27], ["M9", 130.68, 56.27], ["M9", 130.68, 60.27], ["M9", 130.68, 64.27],
    ["M9", 133.38, 2.27], ["M9", 133.38, 6.26], ["M9", 133.38, 10.27], ["M9", 133.38, 14.27], ["M9", 133.38, 52.27], ["M9", 133.38, 56.27],
    ["M9", 133.38, 60.27], ["M9", 133.38, 64.27], ["M9", 136.08, 2.27], ["M9", 136.08, 6.26], ["M9", 136.08, 10.27], ["M9", 136.08, 14.27],
    ["M9", 136.08, 52.27], ["M9", 136.08, 56.27], ["M9", 136.08, 60.27], ["M9", 136.08, 64.27], ["M9", 138.78, 2.27], ["M9", 138.78, 6.26],
    ["M9", 138.78, 10.27], ["M9", 138.78, 14.27], ["M9", 138.78, 52.27], ["M9", 138.78, 56.27], ["M9", 138.78, 60.27], ["M9", 138.78, 64.27],
    ["M9", 141.48, 2.27], ["M9", 141.48, 6.26], ["M9", 141.48, 10.27], ["M9", 141.48, 14.27], ["M9", 141.48, 52.27], ["M9", 141.48, 56.27],
    ["M9", 141.48, 60.27], ["M9", 141.48, 64.27], ["M9", 144.18, 2.27], ["M9", 144.18, 6.26], ["M9", 144.18, 10.27], ["M9", 144.18, 14.27],
    ["M9", 144.18, 52.27], ["M9", 144.18, 56.27], ["M9", 144.18, 60.27], ["M9", 144.18, 64.27], ["M9", 154.98, 27.27], ["M9", 154.98, 31.27],
    ["M9", 154.98, 35.27], ["M9", 154.98, 39.27], ["M9", 154.98, 77.27], ["M9", 154.98, 81.27], ["M9", 154.98, 85.27], ["M9", 154.98, 89.27],
    ["M9", 157.68, 27.27], ["M9", 157.68, 31.27], ["M9", 157.68, 35.27], ["M9", 157.68, 39.27], ["M9", 157.68, 77.27], ["M9", 157.68, 81.27],
    ["M9", 157.68, 85.27], ["M9", 157.68, 89.27], ["M9", 160.38, 27.27], ["M9", 160.38, 31.27], ["M9", 160.38, 35.27], ["M9", 160.38, 39.27],
    ["M9", 160.38, 77.27], ["M9", 160.38, 81.27], ["M9", 160.38, 85.27], ["M9", 160.38, 89.27], ["M9", 163.08, 27.27], ["M9", 163.08, 31.27],
    ["M9", 163.08, 35.27], ["M9", 163.08, 39.27], ["M9", 163.08, 77.27], ["M9", 163.08, 81.27], ["M9", 163.08, 85.27], ["M9", 163.08, 89.27],
    ["M9", 165.78, 27.27], ["M9", 165.78, 31.27], ["M9", 165.78, 35.27], ["M9", 165.78, 39.27], ["M9", 165.78, 77.27], ["M9", 165.78, 81.27],
    ["M9", 165.78, 85.27], ["M9", 165.78, 89.27], ["M9", 168.48, 27.27], ["M9", 168.48, 31.27], ["M9", 168.48, 35.27], ["M9", 168.48, 39.27],
    ["M9", 168.48, 77.27], ["M9", 168.48, 81.27], ["M9", 168.48, 85.27], ["M9", 168.48, 89.27], ["M9", 181.98, 2.27], ["M9", 181.98, 6.26],
    ["M9", 181.98, 10.27], ["M9", 181.98, 14.27], ["M9", 181.98, 52.27], ["M9", 181.98, 56.27], ["M9", 181.98, 60.27], ["M9", 181.98, 64.27],
    ["M9", 184.68, 2.27], ["M9", 184.68, 6.26], ["M9", 184.68, 10.27], ["M9", 184.68, 14.27], ["M9", 184.68, 52.27], ["M9", 184.68, 56.27],
    ["M9", 184.68, 60.27], ["M9", 184.68, 64.27], ["M9", 187.38, 2.27], ["M9", 187.38, 6.26], ["M9", 187.38, 10.27], ["M9", 187.38, 14.27],
    ["M9", 187.38, 52.27], ["M9", 187.38, 56.27], ["M9", 187.38, 60.27], ["M9", 187.38, 64.27], ["M9", 190.08, 2.27], ["M9", 190.08, 6.26],
    ["M9", 190.08, 10.27], ["M9", 190.08, 14.27], ["M9", 190.08, 52.27], ["M9", 190.08, 56.27], ["M9", 190.08, 60.27], ["M9", 190.08, 64.27],
    ["M9", 192.78, 2.27], ["M9", 192.78, 6.26], ["M9", 192.78, 10.27], ["M9", 192.78, 14.27], ["M9", 192.78, 52.27], ["M9", 192.78, 56.27],
    ["M9", 192.78, 60.27], ["M9", 192.78, 64.27], ["M9", 195.48, 2.27], ["M9", 195.48, 6.26], ["M9", 195.48, 10.27], ["M9", 195.48, 14.27],
    ["M9", 195.48, 52.27], ["M9", 195.48, 56.27], ["M9", 195.48, 60.27], ["M9", 195.48, 64.27], ["M9", 206.28, 27.27], ["M9", 206.28, 31.27],
    ["M9", 206.28, 35.27], ["M9", 206.28, 39.27], ["M9", 206.28, 77.27], ["M9", 206.28, 81.27], ["M9", 206.28, 85.27], ["M9", 206.28, 89.27],
    ["M9", 208.98, 27.27], ["M9", 208.98, 31.27], ["M9", 208.98, 35.27], ["M9", 208.98, 39.27], ["M9", 208.98, 77.27], ["M9", 208.98, 81.27],
    ["M9", 208.98, 85.27], ["M9", 208.98, 89.27], ["M9", 211.68, 27.27], ["M9", 211.68, 31.27], ["M9", 211.68, 35.27], ["M9", 211.68, 39.27],
    ["M9", 211.68, 77.27], ["M9", 211.68, 81.27], ["M9", 211.68, 85.27], ["M9", 211.68, 89.27], ["M9", 214.38, 27.27], ["M9", 214.38, 31.27],
    ["M9", 214.38, 35.27], ["M9", 214.38, 39.27], ["M9", 214.38, 77.27], ["M9", 214.38, 81.27], ["M9", 214.38, 85.27], ["M9", 214.38, 89.27],
    ["M9", 217.08, 27.27], ["M9", 217.08, 31.27], ["M9", 217.08, 35.27], ["M9", 217.08, 39.27], ["M9", 217.08, 77.27], ["M9", 217.08, 81.27],
    ["M9", 217.08, 85.27], ["M9", 217.08, 89.27], ["M9", 219.78, 27.27], ["M9", 219.78, 31.27], ["M9", 219.78, 35.27], ["M9", 219.78, 39.27],
    ["M9", 219.78, 77.27], ["M9", 219.78, 81.27], ["M9", 219.78, 85.27], ["M9", 219.78, 89.27], ["M9", 230.58, 2.27], ["M9", 230.58, 6.26],
    ["M9", 230.58, 10.27], ["M9", 230.58, 14.27], ["M9", 230.58, 52.27], ["M9", 230.58, 56.27], ["M9", 230.58, 60.27], ["M9", 230.58, 64.27],
    ["M9", 233.28, 2.27], ["M9", 233.28, 6.26], ["M9", 233.28, 10.27], ["M9", 233.28, 14.27], ["M9", 233.28, 52.27], ["M9", 233.28, 56.27],
    ["M9", 233.28, 60.27], ["M9", 233.28, 64.27], ["M9", 235.98, 2.27], ["M9", 235.98, 6.26], ["M9", 235.98, 10.27], ["M9", 235.98, 14.27],
    ["M9", 235.98, 52.27], ["M9", 235.98, 56.27], ["M9", 235.98, 60.27], ["M9", 235.98, 64.27], ["M9", 238.68, 2.27], ["M9", 238.68, 6.26],
    ["M9", 238.68, 10.27], ["M9", 238.68, 14.27], ["M9", 238.68, 52.27], ["M9", 238.68, 56.27], ["M9", 238.68, 60.27], ["M9", 238.68, 64.27],
    ["M9", 241.38, 2.27], ["M9", 241.38, 6.26], ["M9", 241.38, 10.27], ["M9", 241.38, 14.27], ["M9", 241.38, 52.27], ["M9", 241.38, 56.27],
    ["M9", 241.38, 60.27], ["M9", 241.38, 64.27], ["M9", 244.08, 2.27], ["M9", 244.08, 6.26], ["M9", 244.08, 10.27], ["M9", 244.08, 14.27],
    ["M9", 244.08, 52.27], ["M9", 244.08, 56.27], ["M9", 244.08, 60.27], ["M9", 244.08, 64.27], ["M9", 254.88, 27.27], ["M9", 254.88, 31.27],
    ["M9", 254.88, 35.27], ["M9", 254.88, 39.27], ["M9", 254.88, 77.27], ["M9", 254.88, 81.27], ["M9", 254.88, 85.27], ["M9", 254.88, 89.27],
    ["M9", 257.58, 27.27], ["M9", 257.58, 31.27], ["M9", 257.58, 35.27], ["M9", 257.58, 39.27], ["M9", 257.58, 77.27], ["M9", 257.58, 81.27],
    ["M9", 257.58, 85.27], ["M9", 257.58, 89.27], ["M9", 260.28, 27.27], ["M9", 260.28, 31.27], ["M9", 260.28, 35.27], ["M9", 260.28, 39.27],
    ["M9", 260.28, 77.27], ["M9", 260.28, 81.27], ["M9", 260.28, 85.27], ["M9", 260.28, 89.27], ["M9", 262.98, 27.27], ["M9", 262.98, 31.27],
    ["M9", 262.98, 35.27], ["M9", 262.98, 39.27], ["M9", 262.98, 77.27], ["M9", 262.98, 81.27], ["M9", 262.98, 85.27], ["M9", 262.98, 89.27],
    ["M9", 265.68, 27.27], ["M9", 265.68, 31.27], ["M9", 265.68, 35.27], ["M9", 265.68, 39.27], ["M9", 265.68, 77.27], ["M9", 265.68, 81.27],
    ["M9", 265.68, 85.27], ["M9", 265.68, 89.27], ["M9", 268.38, 27.27], ["M9", 268.38, 31.27], ["M9", 268.38, 35.27], ["M9", 268.38, 39.27],
    ["M9", 268.38, 77.27], ["M9", 268.38, 81.27], ["M9", 268.38, 85.27], ["M9", 268.38, 89.27],
]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nbldpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbldpc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and passes a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["strap_id"]
reason = "the instance strap is tied at integration and never changes while a clock runs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_link_reset.held", "u_ahb.u_link_reset.request", "u_ahb.u_link_reset.u_request_sync.second_stage",
        "u_link.u_link_reset.held", "u_link.u_link_reset.request", "u_link.u_link_reset.u_request_sync.second_stage"]
reason = "levels of the link-reset handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_config_request", "u_ahb.cross_status_ack", "u_link.cross_status_request", "u_link.cross_config_ack"]
gated_by = ["u_link.u_link_reset.held", "u_link.u_link_reset.u_held_sync.second_stage",
            "u_ahb.u_link_reset.held", "u_ahb.u_link_reset.u_held_sync.second_stage"]
reason = "four-phase request and acknowledge levels of the configuration and status transfers; the link-reset hold clears their synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_config_data"]
reason = "held configuration, captured by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_link.cross_status_frames", "u_link.cross_status_not_converged", "u_link.cross_status_busy_drops",
        "u_link.cross_status_stray_words", "u_link.cross_status_restarts", "u_link.cross_status_last_iterations",
        "u_link.cross_status_last_converged", "u_link.cross_status_idle", "u_link.cross_status_events"]
reason = "held status snapshot, captured by the register block only after the synchronized request rises"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block has zero wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata"]
reason = "only aligned word transfers are defined: byte lanes and sizes are ignored, SEQ and NONSEQ are alike, and data bits above each register's fields are not stored"
