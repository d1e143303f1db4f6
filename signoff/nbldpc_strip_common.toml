# SHARED PART OF THE STRIP'S CONFIGURATIONS
# The strip derivative (nbldpc_strip) has its own outline and grid, so its bump feeds are its own. The memories are
# the half-width intrinsic macro and the bank; scan, crossings and structure are the block's.

# POWER
# The chip feeds the strip from the same area array of 16 um bumps at a 25 um pitch, VDD and VSS in a checkerboard.
# The feed points lie on the M9 straps under each bump, four to a strap, and are written by
# scripts/bump_sources.py from the strip's final layout (make strip-sources-toml).
[power]
sources.VDD = [
    ["M9", 6.48, 9.77], ["M9", 6.48, 13.77], ["M9", 6.48, 17.77], ["M9", 6.48, 21.77], ["M9", 6.48, 59.77], ["M9", 6.48, 63.77],
    ["M9", 6.48, 67.77], ["M9", 6.48, 71.77], ["M9", 9.18, 9.77], ["M9", 9.18, 13.77], ["M9", 9.18, 17.77], ["M9", 9.18, 21.77],
    ["M9", 9.18, 59.77], ["M9", 9.18, 63.77], ["M9", 9.18, 67.77], ["M9", 9.18, 71.77], ["M9", 11.88, 9.77], ["M9", 11.88, 13.77],
    ["M9", 11.88, 17.77], ["M9", 11.88, 21.77], ["M9", 11.88, 59.77], ["M9", 11.88, 63.77], ["M9", 11.88, 67.77], ["M9", 11.88, 71.77],
    ["M9", 14.58, 9.77], ["M9", 14.58, 13.77], ["M9", 14.58, 17.77], ["M9", 14.58, 21.77], ["M9", 14.58, 59.77], ["M9", 14.58, 63.77],
    ["M9", 14.58, 67.77], ["M9", 14.58, 71.77], ["M9", 17.28, 9.77], ["M9", 17.28, 13.77], ["M9", 17.28, 17.77], ["M9", 17.28, 21.77],
    ["M9", 17.28, 59.77], ["M9", 17.28, 63.77], ["M9", 17.28, 67.77], ["M9", 17.28, 71.77], ["M9", 19.98, 9.77], ["M9", 19.98, 13.77],
    ["M9", 19.98, 17.77], ["M9", 19.98, 21.77], ["M9", 19.98, 59.77], ["M9", 19.98, 63.77], ["M9", 19.98, 67.77], ["M9", 19.98, 71.77],
    ["M9", 30.78, 34.77], ["M9", 30.78, 38.77], ["M9", 30.78, 42.77], ["M9", 30.78, 46.77], ["M9", 33.48, 34.77], ["M9", 33.48, 38.77],
    ["M9", 33.48, 42.77], ["M9", 33.48, 46.77], ["M9", 36.18, 34.77], ["M9", 36.18, 38.77], ["M9", 36.18, 42.77], ["M9", 36.18, 46.77],
    ["M9", 38.88, 34.77], ["M9", 38.88, 38.77], ["M9", 38.88, 42.77], ["M9", 38.88, 46.77], ["M9", 41.58, 34.77], ["M9", 41.58, 38.77],
    ["M9", 41.58, 42.77], ["M9", 41.58, 46.77], ["M9", 44.28, 34.77], ["M9", 44.28, 38.77], ["M9", 44.28, 42.77], ["M9", 44.28, 46.77],
    ["M9", 55.08, 9.77], ["M9", 55.08, 13.77], ["M9", 55.08, 17.77], ["M9", 55.08, 21.77], ["M9", 55.08, 59.77], ["M9", 55.08, 63.77],
    ["M9", 55.08, 67.77], ["M9", 55.08, 71.77], ["M9", 57.78, 9.77], ["M9", 57.78, 13.77], ["M9", 57.78, 17.77], ["M9", 57.78, 21.77],
    ["M9", 57.78, 59.77], ["M9", 57.78, 63.77], ["M9", 57.78, 67.77], ["M9", 57.78, 71.77], ["M9", 60.48, 9.77], ["M9", 60.48, 13.77],
    ["M9", 60.48, 17.77], ["M9", 60.48, 21.77], ["M9", 60.48, 59.77], ["M9", 60.48, 63.77], ["M9", 60.48, 67.77], ["M9", 60.48, 71.77],
    ["M9", 63.18, 9.77], ["M9", 63.18, 13.77], ["M9", 63.18, 17.77], ["M9", 63.18, 21.77], ["M9", 63.18, 59.77], ["M9", 63.18, 63.77],
    ["M9", 63.18, 67.77], ["M9", 63.18, 71.77], ["M9", 65.88, 9.77], ["M9", 65.88, 13.77], ["M9", 65.88, 17.77], ["M9", 65.88, 21.77],
    ["M9", 65.88, 59.77], ["M9", 65.88, 63.77], ["M9", 65.88, 67.77], ["M9", 65.88, 71.77], ["M9", 68.58, 9.77], ["M9", 68.58, 13.77],
    ["M9", 68.58, 17.77], ["M9", 68.58, 21.77], ["M9", 68.58, 59.77], ["M9", 68.58, 63.77], ["M9", 68.58, 67.77], ["M9", 68.58, 71.77],
    ["M9", 82.08, 34.77], ["M9", 82.08, 38.77], ["M9", 82.08, 42.77], ["M9", 82.08, 46.77], ["M9", 84.78, 34.77], ["M9", 84.78, 38.77],
    ["M9", 84.78, 42.77], ["M9", 84.78, 46.77], ["M9", 87.48, 34.77], ["M9", 87.48, 38.77], ["M9", 87.48, 42.77], ["M9", 87.48, 46.77],
    ["M9", 90.18, 34.77], ["M9", 90.18, 38.77], ["M9", 90.18, 42.77], ["M9", 90.18, 46.77], ["M9", 92.88, 34.77], ["M9", 92.88, 38.77],
    ["M9", 92.88, 42.77], ["M9", 92.88, 46.77], ["M9", 106.38, 9.77], ["M9", 106.38, 13.77], ["M9", 106.38, 17.77], ["M9", 106.38, 21.77],
    ["M9", 106.38, 59.77], ["M9", 106.38, 63.77], ["M9", 106.38, 67.77], ["M9", 106.38, 71.77], ["M9", 109.08, 9.77], ["M9", 109.08, 13.77],
    ["M9", 109.08, 17.77], ["M9", 109.08, 21.77], ["M9", 109.08, 59.77], ["M9", 109.08, 63.77], ["M9", 109.08, 67.77], ["M9", 109.08, 71.77],
    ["M9", 111.78, 9.77], ["M9", 111.78, 13.77], ["M9", 111.78, 17.77], ["M9", 111.78, 21.77], ["M9", 111.78, 59.77], ["M9", 111.78, 63.77],
    ["M9", 111.78, 67.77], ["M9", 111.78, 71.77], ["M9", 114.48, 9.77], ["M9", 114.48, 13.77], ["M9", 114.48, 17.77], ["M9", 114.48, 21.77],
    ["M9", 114.48, 59.77], ["M9", 114.48, 63.77], ["M9", 114.48, 67.77], ["M9", 114.48, 71.77], ["M9", 117.18, 9.77], ["M9", 117.18, 13.77],
    ["M9", 117.18, 17.77], ["M9", 117.18, 21.77], ["M9", 117.18, 59.77], ["M9", 117.18, 63.77], ["M9", 117.18, 67.77], ["M9", 117.18, 71.77],
    ["M9", 119.88, 9.77], ["M9", 119.88, 13.77], ["M9", 119.88, 17.77], ["M9", 119.88, 21.77], ["M9", 119.88, 59.77], ["M9", 119.88, 63.77],
    ["M9", 119.88, 67.77], ["M9", 119.88, 71.77], ["M9", 130.68, 34.77], ["M9", 130.68, 38.77], ["M9", 130.68, 42.77], ["M9", 130.68, 46.77],
    ["M9", 133.38, 34.77], ["M9", 133.38, 38.77], ["M9", 133.38, 42.77], ["M9", 133.38, 46.77], ["M9", 136.08, 34.77], ["M9", 136.08, 38.77],
    ["M9", 136.08, 42.77], ["M9", 136.08, 46.77], ["M9", 138.78, 34.77], ["M9", 138.78, 38.77], ["M9", 138.78, 42.77], ["M9", 138.78, 46.77],
    ["M9", 141.48, 34.77], ["M9", 141.48, 38.77], ["M9", 141.48, 42.77], ["M9", 141.48, 46.77], ["M9", 144.18, 34.77], ["M9", 144.18, 38.77],
    ["M9", 144.18, 42.77], ["M9", 144.18, 46.77], ["M9", 154.98, 9.77], ["M9", 154.98, 13.77], ["M9", 154.98, 17.77], ["M9", 154.98, 21.77],
    ["M9", 154.98, 59.77], ["M9", 154.98, 63.77], ["M9", 154.98, 67.77], ["M9", 154.98, 71.77], ["M9", 157.68, 9.77], ["M9", 157.68, 13.77],
    ["M9", 157.68, 17.77], ["M9", 157.68, 21.77], ["M9", 157.68, 59.77], ["M9", 157.68, 63.77], ["M9", 157.68, 67.77], ["M9", 157.68, 71.77],
    ["M9", 160.38, 9.77], ["M9", 160.38, 13.77], ["M9", 160.38, 17.77], ["M9", 160.38, 21.77], ["M9", 160.38, 59.77], ["M9", 160.38, 63.77],
    ["M9", 160.38, 67.77], ["M9", 160.38, 71.77], ["M9", 163.08, 9.77], ["M9", 163.08, 13.77], ["M9", 163.08, 17.77], ["M9", 163.08, 21.77],
    ["M9", 163.08, 59.77], ["M9", 163.08, 63.77], ["M9", 163.08, 67.77], ["M9", 163.08, 71.77], ["M9", 165.78, 9.77], ["M9", 165.78, 13.77],
    ["M9", 165.78, 17.77], ["M9", 165.78, 21.77], ["M9", 165.78, 59.77], ["M9", 165.78, 63.77], ["M9", 165.78, 67.77], ["M9", 165.78, 71.77],
    ["M9", 168.48, 9.77], ["M9", 168.48, 13.77], ["M9", 168.48, 17.77], ["M9", 168.48, 21.77], ["M9", 168.48, 59.77], ["M9", 168.48, 63.77],
    ["M9", 168.48, 67.77], ["M9", 168.48, 71.77], ["M9", 181.98, 34.77], ["M9", 181.98, 38.77], ["M9", 181.98, 42.77], ["M9", 181.98, 46.77],
    ["M9", 184.68, 34.77], ["M9", 184.68, 38.77], ["M9", 184.68, 42.77], ["M9", 184.68, 46.77], ["M9", 187.38, 34.77], ["M9", 187.38, 38.77],
    ["M9", 187.38, 42.77], ["M9", 187.38, 46.77], ["M9", 190.08, 34.77], ["M9", 190.08, 38.77], ["M9", 190.08, 42.77], ["M9", 190.08, 46.77],
    ["M9", 192.78, 34.77], ["M9", 192.78, 38.77], ["M9", 192.78, 42.77], ["M9", 192.78, 46.77], ["M9", 195.48, 34.77], ["M9", 195.48, 38.77],
    ["M9", 195.48, 42.77], ["M9", 195.48, 46.77], ["M9", 206.28, 9.77], ["M9", 206.28, 13.77], ["M9", 206.28, 17.77], ["M9", 206.28, 21.77],
    ["M9", 206.28, 59.77], ["M9", 206.28, 63.77], ["M9", 206.28, 67.77], ["M9", 206.28, 71.77], ["M9", 208.98, 9.77], ["M9", 208.98, 13.77],
    ["M9", 208.98, 17.77], ["M9", 208.98, 21.77], ["M9", 208.98, 59.77], ["M9", 208.98, 63.77], ["M9", 208.98, 67.77], ["M9", 208.98, 71.77],
    ["M9", 211.68, 9.77], ["M9", 211.68, 13.77], ["M9", 211.68, 17.77], ["M9", 211.68, 21.77], ["M9", 211.68, 59.77], ["M9", 211.68, 63.77],
    ["M9", 211.68, 67.77], ["M9", 211.68, 71.77], ["M9", 214.38, 9.77], ["M9", 214.38, 13.77], ["M9", 214.38, 17.77], ["M9", 214.38, 21.77],
    ["M9", 214.38, 59.77], ["M9", 214.38, 63.77], ["M9", 214.38, 67.77], ["M9", 214.38, 71.77], ["M9", 217.08, 9.77], ["M9", 217.08, 13.77],
    ["M9", 217.08, 17.77], ["M9", 217.08, 21.77], ["M9", 217.08, 59.77], ["M9", 217.08, 63.77], ["M9", 217.08, 67.77], ["M9", 217.08, 71.77],
    ["M9", 219.78, 9.77], ["M9", 219.78, 13.77], ["M9", 219.78, 17.77], ["M9", 219.78, 21.77], ["M9", 219.78, 59.77], ["M9", 219.78, 63.77],
    ["M9", 219.78, 67.77], ["M9", 219.78, 71.77], ["M9", 230.58, 34.77], ["M9", 230.58, 38.77], ["M9", 230.58, 42.77], ["M9", 230.58, 46.77],
    ["M9", 233.28, 34.77], ["M9", 233.28, 38.77], ["M9", 233.28, 42.77], ["M9", 233.28, 46.77], ["M9", 235.98, 34.77], ["M9", 235.98, 38.77],
    ["M9", 235.98, 42.77], ["M9", 235.98, 46.77], ["M9", 238.68, 34.77], ["M9", 238.68, 38.77], ["M9", 238.68, 42.77], ["M9", 238.68, 46.77],
    ["M9", 241.38, 34.77], ["M9", 241.38, 38.77], ["M9", 241.38, 42.77], ["M9", 241.38, 46.77], ["M9", 244.08, 34.77], ["M9", 244.08, 38.77],
    ["M9", 244.08, 42.77], ["M9", 244.08, 46.77], ["M9", 254.88, 9.77], ["M9", 254.88, 13.77], ["M9", 254.88, 17.77], ["M9", 254.88, 21.77],
    ["M9", 254.88, 59.77], ["M9", 254.88, 63.77], ["M9", 254.88, 67.77], ["M9", 254.88, 71.77], ["M9", 257.58, 9.77], ["M9", 257.58, 13.77],
    ["M9", 257.58, 17.77], ["M9", 257.58, 21.77], ["M9", 257.58, 59.77], ["M9", 257.58, 63.77], ["M9", 257.58, 67.77], ["M9", 257.58, 71.77],
    ["M9", 260.28, 9.77], ["M9", 260.28, 13.77], ["M9", 260.28, 17.77], ["M9", 260.28, 21.77], ["M9", 260.28, 59.77], ["M9", 260.28, 63.77],
    ["M9", 260.28, 67.77], ["M9", 260.28, 71.77], ["M9", 262.98, 9.77], ["M9", 262.98, 13.77], ["M9", 262.98, 17.77], ["M9", 262.98, 21.77],
    ["M9", 262.98, 59.77], ["M9", 262.98, 63.77], ["M9", 262.98, 67.77], ["M9", 262.98, 71.77], ["M9", 265.68, 9.77], ["M9", 265.68, 13.77],
    ["M9", 265.68, 17.77], ["M9", 265.68, 21.77], ["M9", 265.68, 59.77], ["M9", 265.68, 63.77], ["M9", 265.68, 67.77], ["M9", 265.68, 71.77],
    ["M9", 268.38, 9.77], ["M9", 268.38, 13.77], ["M9", 268.38, 17.77], ["M9", 268.38, 21.77], ["M9", 268.38, 59.77], ["M9", 268.38, 63.77],
    ["M9", 268.38, 67.77], ["M9", 268.38, 71.77], ["M9", 281.88, 34.77], ["M9", 281.88, 38.77], ["M9", 281.88, 42.77], ["M9", 281.88, 46.77],
    ["M9", 284.58, 34.77], ["M9", 284.58, 38.77], ["M9", 284.58, 42.77], ["M9", 284.58, 46.77], ["M9", 287.28, 34.77], ["M9", 287.28, 38.77],
    ["M9", 287.28, 42.77], ["M9", 287.28, 46.77], ["M9", 289.98, 34.77], ["M9", 289.98, 38.77], ["M9", 289.98, 42.77], ["M9", 289.98, 46.77],
    ["M9", 292.68, 34.77], ["M9", 292.68, 38.77], ["M9", 292.68, 42.77], ["M9", 292.68, 46.77], ["M9", 295.38, 34.77], ["M9", 295.38, 38.77],
    ["M9", 295.38, 42.77], ["M9", 295.38, 46.77], ["M9", 306.18, 9.77], ["M9", 306.18, 13.77], ["M9", 306.18, 17.77], ["M9", 306.18, 21.77],
    ["M9", 306.18, 59.77], ["M9", 306.18, 63.77], ["M9", 306.18, 67.77], ["M9", 306.18, 71.77], ["M9", 308.88, 9.77], ["M9", 308.88, 13.77],
    ["M9", 308.88, 17.77], ["M9", 308.88, 21.77], ["M9", 308.88, 59.77], ["M9", 308.88, 63.77], ["M9", 308.88, 67.77], ["M9", 308.88, 71.77],
    ["M9", 311.58, 9.77], ["M9", 311.58, 13.77], ["M9", 311.58, 17.77], ["M9", 311.58, 21.77], ["M9", 311.58, 59.77], ["M9", 311.58, 63.77],
    ["M9", 311.58, 67.77], ["M9", 311.58, 71.77], ["M9", 314.28, 9.77], ["M9", 314.28, 13.77], ["M9", 314.28, 17.77], ["M9", 314.28, 21.77],
    ["M9", 314.28, 59.77], ["M9", 314.28, 63.77], ["M9", 314.28, 67.77], ["M9", 314.28, 71.77], ["M9", 316.98, 9.77], ["M9", 316.98, 13.77],
    ["M9", 316.98, 17.77], ["M9", 316.98, 21.77], ["M9", 316.98, 59.77], ["M9", 316.98, 63.77], ["M9", 316.98, 67.77], ["M9", 316.98, 71.77],
]
sources.VSS = [
    ["M9", 5.13, 34.77], ["M9", 5.13, 38.77], ["M9", 5.13, 42.77], ["M9", 5.13, 46.77], ["M9", 7.83, 34.77], ["M9", 7.83, 38.77],
    ["M9", 7.83, 42.77], ["M9", 7.83, 46.77], ["M9", 10.53, 34.77], ["M9", 10.53, 38.77], ["M9", 10.53, 42.77], ["M9", 10.53, 46.77],
    ["M9", 13.23, 34.77], ["M9", 13.23, 38.77], ["M9", 13.23, 42.77], ["M9", 13.23, 46.77], ["M9", 15.93, 34.77], ["M9", 15.93, 38.77],
    ["M9", 15.93, 42.77], ["M9", 15.93, 46.77], ["M9", 18.63, 34.77], ["M9", 18.63, 38.77], ["M9", 18.63, 42.77], ["M9", 18.63, 46.77],
    ["M9", 32.13, 9.77], ["M9", 32.13, 13.77], ["M9", 32.13, 17.77], ["M9", 32.13, 21.77], ["M9", 32.13, 59.77], ["M9", 32.13, 63.77],
    ["M9", 32.13, 67.77], ["M9", 32.13, 71.77], ["M9", 34.83, 9.77], ["M9", 34.83, 13.77], ["M9", 34.83, 17.77], ["M9", 34.83, 21.77],
    ["M9", 34.83, 59.77], ["M9", 34.83, 63.77], ["M9", 34.83, 67.77], ["M9", 34.83, 71.77], ["M9", 37.53, 9.77], ["M9", 37.53, 13.77],
    ["M9", 37.53, 17.77], ["M9", 37.53, 21.77], ["M9", 37.53, 59.77], ["M9", 37.53, 63.77], ["M9", 37.53, 67.77], ["M9", 37.53, 71.77],
    ["M9", 40.23, 9.77], ["M9", 40.23, 13.77], ["M9", 40.23, 17.77], ["M9", 40.23, 21.77], ["M9", 40.23, 59.77], ["M9", 40.23, 63.77],
    ["M9", 40.23, 67.77], ["M9", 40.23, 71.77], ["M9", 42.93, 9.77], ["M9", 42.93, 13.77], ["M9", 42.93, 17.77], ["M9", 42.93, 21.77],
    ["M9", 42.93, 59.77], ["M9", 42.93, 63.77], ["M9", 42.93, 67.77], ["M9", 42.93, 71.77], ["M9", 56.43, 34.77], ["M9", 56.43, 38.77],
    ["M9", 56.43, 42.77], ["M9", 56.43, 46.77], ["M9", 59.13, 34.77], ["M9", 59.13, 38.77], ["M9", 59.13, 42.77], ["M9", 59.13, 46.77],
    ["M9", 61.83, 34.77], ["M9", 61.83, 38.77], ["M9", 61.83, 42.77], ["M9", 61.83, 46.77], ["M9", 64.53, 34.77], ["M9", 64.53, 38.77],
    ["M9", 64.53, 42.77], ["M9", 64.53, 46.77], ["M9", 67.23, 34.77], ["M9", 67.23, 38.77], ["M9", 67.23, 42.77], ["M9", 67.23, 46.77],
    ["M9", 69.93, 34.77], ["M9", 69.93, 38.77], ["M9", 69.93, 42.77], ["M9", 69.93, 46.77], ["M9", 80.73, 9.77], ["M9", 80.73, 13.77],
    ["M9", 80.73, 17.77], ["M9", 80.73, 21.77], ["M9", 80.73, 59.77], ["M9", 80.73, 63.77], ["M9", 80.73, 67.77], ["M9", 80.73, 71.77],
    ["M9", 83.43, 9.77], ["M9", 83.43, 13.77], ["M9", 83.43, 17.77], ["M9", 83.43, 21.77], ["M9", 83.43, 59.77], ["M9", 83.43, 63.77],
    ["M9", 83.43, 67.77], ["M9", 83.43, 71.77], ["M9", 86.13, 9.77], ["M9", 86.13, 13.77], ["M9", 86.13, 17.77], ["M9", 86.13, 21.77],
    ["M9", 86.13, 59.77], ["M9", 86.13, 63.77], ["M9", 86.13, 67.77], ["M9", 86.13, 71.77], ["M9", 88.83, 9.77], ["M9", 88.83, 13.77],
    ["M9", 88.83, 17.77], ["M9", 88.83, 21.77], ["M9", 88.83, 59.77], ["M9", 88.83, 63.77], ["M9", 88.83, 67.77], ["M9", 88.83, 71.77],
    ["M9", 91.53, 9.77], ["M9", 91.53, 13.77], ["M9", 91.53, 17.77], ["M9", 91.53, 21.77], ["M9", 91.53, 59.77], ["M9", 91.53, 63.77],
    ["M9", 91.53, 67.77], ["M9", 91.53, 71.77], ["M9", 94.23, 9.77], ["M9", 94.23, 13.77], ["M9", 94.23, 17.77], ["M9", 94.23, 21.77],
    ["M9", 94.23, 59.77], ["M9", 94.23, 63.77], ["M9", 94.23, 67.77], ["M9", 94.23, 71.77], ["M9", 105.03, 34.77], ["M9", 105.03, 38.77],
    ["M9", 105.03, 42.77], ["M9", 105.03, 46.77], ["M9", 107.73, 34.77], ["M9", 107.73, 38.77], ["M9", 107.73, 42.77], ["M9", 107.73, 46.77],
    ["M9", 110.43, 34.77], ["M9", 110.43, 38.77], ["M9", 110.43, 42.77], ["M9", 110.43, 46.77], ["M9", 113.13, 34.77], ["M9", 113.13, 38.77],
    ["M9", 113.13, 42.77], ["M9", 113.13, 46.77], ["M9", 115.83, 34.77], ["M9", 115.83, 38.77], ["M9", 115.83, 42.77], ["M9", 115.83, 46.77],
    ["M9", 118.53, 34.77], ["M9", 118.53, 38.77], ["M9", 118.53, 42.77], ["M9", 118.53, 46.77], ["M9", 132.03, 9.77], ["M9", 132.03, 13.77],
    ["M9", 132.03, 17.77], ["M9", 132.03, 21.77], ["M9", 132.03, 59.77], ["M9", 132.03, 63.77], ["M9", 132.03, 67.77], ["M9", 132.03, 71.77],
    ["M9", 134.73, 9.77], ["M9", 134.73, 13.77], ["M9", 134.73, 17.77], ["M9", 134.73, 21.77], ["M9", 134.73, 59.77], ["M9", 134.73, 63.77],
    ["M9", 134.73, 67.77], ["M9", 134.73, 71.77], ["M9", 137.43, 9.77], ["M9", 137.43, 13.77], ["M9", 137.43, 17.77], ["M9", 137.43, 21.77],
    ["M9", 137.43, 59.77], ["M9", 137.43, 63.77], ["M9", 137.43, 67.77], ["M9", 137.43, 71.77], ["M9", 140.13, 9.77], ["M9", 140.13, 13.77],
    ["M9", 140.13, 17.77], ["M9", 140.13, 21.77], ["M9", 140.13, 59.77], ["M9", 140.13, 63.77], ["M9", 140.13, 67.77], ["M9", 140.13, 71.77],
    ["M9", 142.83, 9.77], ["M9", 142.83, 13.77], ["M9", 142.83, 17.77], ["M9", 142.83, 21.77], ["M9", 142.83, 59.77], ["M9", 142.83, 63.77],
    ["M9", 142.83, 67.77], ["M9", 142.83, 71.77], ["M9", 156.33, 34.77], ["M9", 156.33, 38.77], ["M9", 156.33, 42.77], ["M9", 156.33, 46.77],
    ["M9", 159.03, 34.77], ["M9", 159.03, 38.77], ["M9", 159.03, 42.77], ["M9", 159.03, 46.77], ["M9", 161.73, 34.77], ["M9", 161.73, 38.77],
    ["M9", 161.73, 42.77], ["M9", 161.73, 46.77], ["M9", 164.43, 34.77], ["M9", 164.43, 38.77], ["M9", 164.43, 42.77], ["M9", 164.43, 46.77],
    ["M9", 167.13, 34.77], ["M9", 167.13, 38.77], ["M9", 167.13, 42.77], ["M9", 167.13, 46.77], ["M9", 169.83, 34.77], ["M9", 169.83, 38.77],
    ["M9", 169.83, 42.77], ["M9", 169.83, 46.77], ["M9", 180.63, 9.77], ["M9", 180.63, 13.77], ["M9", 180.63, 17.77], ["M9", 180.63, 21.77],
    ["M9", 180.63, 59.77], ["M9", 180.63, 63.77], ["M9", 180.63, 67.77], ["M9", 180.63, 71.77], ["M9", 183.33, 9.77], ["M9", 183.33, 13.77],
    ["M9", 183.33, 17.77], ["M9", 183.33, 21.77], ["M9", 183.33, 59.77], ["M9", 183.33, 63.77], ["M9", 183.33, 67.77], ["M9", 183.33, 71.77],
    ["M9", 186.03, 9.77], ["M9", 186.03, 13.77], ["M9", 186.03, 17.77], ["M9", 186.03, 21.77], ["M9", 186.03, 59.77], ["M9", 186.03, 63.77],
    ["M9", 186.03, 67.77], ["M9", 186.03, 71.77], ["M9", 188.73, 9.77], ["M9", 188.73, 13.77], ["M9", 188.73, 17.77], ["M9", 188.73, 21.77],
    ["M9", 188.73, 59.77], ["M9", 188.73, 63.77], ["M9", 188.73, 67.77], ["M9", 188.73, 71.77], ["M9", 191.43, 9.77], ["M9", 191.43, 13.77],
    ["M9", 191.43, 17.77], ["M9", 191.43, 21.77], ["M9", 191.43, 59.77], ["M9", 191.43, 63.77], ["M9", 191.43, 67.77], ["M9", 191.43, 71.77],
    ["M9", 194.13, 9.77], ["M9", 194.13, 13.77], ["M9", 194.13, 17.77], ["M9", 194.13, 21.77], ["M9", 194.13, 59.77], ["M9", 194.13, 63.77],
    ["M9", 194.13, 67.77], ["M9", 194.13, 71.77], ["M9", 204.93, 34.77], ["M9", 204.93, 38.77], ["M9", 204.93, 42.77], ["M9", 204.93, 46.77],
    ["M9", 207.63, 34.77], ["M9", 207.63, 38.77], ["M9", 207.63, 42.77], ["M9", 207.63, 46.77], ["M9", 210.33, 34.77], ["M9", 210.33, 38.77],
    ["M9", 210.33, 42.77], ["M9", 210.33, 46.77], ["M9", 213.03, 34.77], ["M9", 213.03, 38.77], ["M9", 213.03, 42.77], ["M9", 213.03, 46.77],
    ["M9", 215.73, 34.77], ["M9", 215.73, 38.77], ["M9", 215.73, 42.77], ["M9", 215.73, 46.77], ["M9", 218.43, 34.77], ["M9", 218.43, 38.77],
    ["M9", 218.43, 42.77], ["M9", 218.43, 46.77], ["M9", 231.93, 9.77], ["M9", 231.93, 13.77], ["M9", 231.93, 17.77], ["M9", 231.93, 21.77],
    ["M9", 231.93, 59.77], ["M9", 231.93, 63.77], ["M9", 231.93, 67.77], ["M9", 231.93, 71.77], ["M9", 234.63, 9.77], ["M9", 234.63, 13.77],
    ["M9", 234.63, 17.77], ["M9", 234.63, 21.77], ["M9", 234.63, 59.77], ["M9", 234.63, 63.77], ["M9", 234.63, 67.77], ["M9", 234.63, 71.77],
    ["M9", 237.33, 9.77], ["M9", 237.33, 13.77], ["M9", 237.33, 17.77], ["M9", 237.33, 21.77], ["M9", 237.33, 59.77], ["M9", 237.33, 63.77],
    ["M9", 237.33, 67.77], ["M9", 237.33, 71.77], ["M9", 240.03, 9.77], ["M9", 240.03, 13.77], ["M9", 240.03, 17.77], ["M9", 240.03, 21.77],
    ["M9", 240.03, 59.77], ["M9", 240.03, 63.77], ["M9", 240.03, 67.77], ["M9", 240.03, 71.77], ["M9", 242.73, 9.77], ["M9", 242.73, 13.77],
    ["M9", 242.73, 17.77], ["M9", 242.73, 21.77], ["M9", 242.73, 59.77], ["M9", 242.73, 63.77], ["M9", 242.73, 67.77], ["M9", 242.73, 71.77],
    ["M9", 245.43, 9.77], ["M9", 245.43, 13.77], ["M9", 245.43, 17.77], ["M9", 245.43, 21.77], ["M9", 245.43, 59.77], ["M9", 245.43, 63.77],
    ["M9", 245.43, 67.77], ["M9", 245.43, 71.77], ["M9", 256.23, 34.77], ["M9", 256.23, 38.77], ["M9", 256.23, 42.77], ["M9", 256.23, 46.77],
    ["M9", 258.93, 34.77], ["M9", 258.93, 38.77], ["M9", 258.93, 42.77], ["M9", 258.93, 46.77], ["M9", 261.63, 34.77], ["M9", 261.63, 38.77],
    ["M9", 261.63, 42.77], ["M9", 261.63, 46.77], ["M9", 264.33, 34.77], ["M9", 264.33, 38.77], ["M9", 264.33, 42.77], ["M9", 264.33, 46.77],
    ["M9", 267.03, 34.77], ["M9", 267.03, 38.77], ["M9", 267.03, 42.77], ["M9", 267.03, 46.77], ["M9", 269.73, 34.77], ["M9", 269.73, 38.77],
    ["M9", 269.73, 42.77], ["M9", 269.73, 46.77], ["M9", 280.53, 9.77], ["M9", 280.53, 13.77], ["M9", 280.53, 17.77], ["M9", 280.53, 21.77],
    ["M9", 280.53, 59.77], ["M9", 280.53, 63.77], ["M9", 280.53, 67.77], ["M9", 280.53, 71.77], ["M9", 283.23, 9.77], ["M9", 283.23, 13.77],
    ["M9", 283.23, 17.77], ["M9", 283.23, 21.77], ["M9", 283.23, 59.77], ["M9", 283.23, 63.77], ["M9", 283.23, 67.77], ["M9", 283.23, 71.77],
    ["M9", 285.93, 9.77], ["M9", 285.93, 13.77], ["M9", 285.93, 17.77], ["M9", 285.93, 21.77], ["M9", 285.93, 59.77], ["M9", 285.93, 63.77],
    ["M9", 285.93, 67.77], ["M9", 285.93, 71.77], ["M9", 288.63, 9.77], ["M9", 288.63, 13.77], ["M9", 288.63, 17.77], ["M9", 288.63, 21.77],
    ["M9", 288.63, 59.77], ["M9", 288.63, 63.77], ["M9", 288.63, 67.77], ["M9", 288.63, 71.77], ["M9", 291.33, 9.77], ["M9", 291.33, 13.77],
    ["M9", 291.33, 17.77], ["M9", 291.33, 21.77], ["M9", 291.33, 59.77], ["M9", 291.33, 63.77], ["M9", 291.33, 67.77], ["M9", 291.33, 71.77],
    ["M9", 294.03, 9.77], ["M9", 294.03, 13.77], ["M9", 294.03, 17.77], ["M9", 294.03, 21.77], ["M9", 294.03, 59.77], ["M9", 294.03, 63.77],
    ["M9", 294.03, 67.77], ["M9", 294.03, 71.77], ["M9", 304.83, 34.77], ["M9", 304.83, 38.77], ["M9", 304.83, 42.77], ["M9", 304.83, 46.77],
    ["M9", 307.53, 34.77], ["M9", 307.53, 38.77], ["M9", 307.53, 42.77], ["M9", 307.53, 46.77], ["M9", 310.23, 34.77], ["M9", 310.23, 38.77],
    ["M9", 310.23, 42.77], ["M9", 310.23, 46.77], ["M9", 312.93, 34.77], ["M9", 312.93, 38.77], ["M9", 312.93, 42.77], ["M9", 312.93, 46.77],
    ["M9", 315.63, 34.77], ["M9", 315.63, 38.77], ["M9", 315.63, 42.77], ["M9", 315.63, 46.77], ["M9", 318.33, 34.77], ["M9", 318.33, 38.77],
    ["M9", 318.33, 42.77], ["M9", 318.33, 46.77],
]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["strip/tb/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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
