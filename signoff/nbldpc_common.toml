# SHARED PART OF THE BLOCK'S CONFIGURATIONS
# What the released block (nbldpc) and its 1.2 GHz grade (nbldpc_g1200) share: the bump feeds, the memories, the
# scan insertion, the crossings and the structure. The grade is a timing ECO of the same layout, logic and pins.

# POWER
# The chip feeds the block from an area array of 16 um bumps at a 25 um pitch, VDD and VSS in a checkerboard. The
# feed points lie on the M9 straps under each bump, four to a strap, and are written by scripts/bump_sources.py from
# the final layout (make block-sources). The grade keeps the block's grid, so the same points serve both.
[power]
sources.VDD = [
    ["M9", 6.48, 2.27], ["M9", 6.48, 6.26], ["M9", 6.48, 10.27], ["M9", 6.48, 14.27], ["M9", 6.48, 52.27], ["M9", 6.48, 56.27],
    ["M9", 6.48, 60.27], ["M9", 6.48, 64.27], ["M9", 9.18, 2.27], ["M9", 9.18, 6.26], ["M9", 9.18, 10.27], ["M9", 9.18, 14.27],
    ["M9", 9.18, 52.27], ["M9", 9.18, 56.27], ["M9", 9.18, 60.27], ["M9", 9.18, 64.27], ["M9", 11.88, 2.27], ["M9", 11.88, 6.26],
    ["M9", 11.88, 10.27], ["M9", 11.88, 14.27], ["M9", 11.88, 52.27], ["M9", 11.88, 56.27], ["M9", 11.88, 60.27], ["M9", 11.88, 64.27],
    ["M9", 14.58, 2.27], ["M9", 14.58, 6.26], ["M9", 14.58, 10.27], ["M9", 14.58, 14.27], ["M9", 14.58, 52.27], ["M9", 14.58, 56.27],
    ["M9", 14.58, 60.27], ["M9", 14.58, 64.27], ["M9", 17.28, 2.27], ["M9", 17.28, 6.26], ["M9", 17.28, 10.27], ["M9", 17.28, 14.27],
    ["M9", 17.28, 52.27], ["M9", 17.28, 56.27], ["M9", 17.28, 60.27], ["M9", 17.28, 64.27], ["M9", 19.98, 2.27], ["M9", 19.98, 6.26],
    ["M9", 19.98, 10.27], ["M9", 19.98, 14.27], ["M9", 19.98, 52.27], ["M9", 19.98, 56.27], ["M9", 19.98, 60.27], ["M9", 19.98, 64.27],
    ["M9", 30.78, 27.27], ["M9", 30.78, 31.27], ["M9", 30.78, 35.27], ["M9", 30.78, 39.27], ["M9", 30.78, 77.27], ["M9", 30.78, 81.27],
    ["M9", 30.78, 85.27], ["M9", 30.78, 89.27], ["M9", 33.48, 27.27], ["M9", 33.48, 31.27], ["M9", 33.48, 35.27], ["M9", 33.48, 39.27],
    ["M9", 33.48, 77.27], ["M9", 33.48, 81.27], ["M9", 33.48, 85.27], ["M9", 33.48, 89.27], ["M9", 36.18, 27.27], ["M9", 36.18, 31.27],
    ["M9", 36.18, 35.27], ["M9", 36.18, 39.27], ["M9", 36.18, 77.27], ["M9", 36.18, 81.27], ["M9", 36.18, 85.27], ["M9", 36.18, 89.27],
    ["M9", 38.88, 27.27], ["M9", 38.88, 31.27], ["M9", 38.88, 35.27], ["M9", 38.88, 39.27], ["M9", 38.88, 77.27], ["M9", 38.88, 81.27],
    ["M9", 38.88, 85.27], ["M9", 38.88, 89.27], ["M9", 41.58, 27.27], ["M9", 41.58, 31.27], ["M9", 41.58, 35.27], ["M9", 41.58, 39.27],
    ["M9", 41.58, 77.27], ["M9", 41.58, 81.27], ["M9", 41.58, 85.27], ["M9", 41.58, 89.27], ["M9", 44.28, 27.27], ["M9", 44.28, 31.27],
    ["M9", 44.28, 35.27], ["M9", 44.28, 39.27], ["M9", 44.28, 77.27], ["M9", 44.28, 81.27], ["M9", 44.28, 85.27], ["M9", 44.28, 89.27],
    ["M9", 55.08, 2.27], ["M9", 55.08, 6.26], ["M9", 55.08, 10.27], ["M9", 55.08, 14.27], ["M9", 55.08, 52.27], ["M9", 55.08, 56.27],
    ["M9", 55.08, 60.27], ["M9", 55.08, 64.27], ["M9", 57.78, 2.27], ["M9", 57.78, 6.26], ["M9", 57.78, 10.27], ["M9", 57.78, 14.27],
    ["M9", 57.78, 52.27], ["M9", 57.78, 56.27], ["M9", 57.78, 60.27], ["M9", 57.78, 64.27], ["M9", 60.48, 2.27], ["M9", 60.48, 6.26],
    ["M9", 60.48, 10.27], ["M9", 60.48, 14.27], ["M9", 60.48, 52.27], ["M9", 60.48, 56.27], ["M9", 60.48, 60.27], ["M9", 60.48, 64.27],
    ["M9", 63.18, 2.27], ["M9", 63.18, 6.26], ["M9", 63.18, 10.27], ["M9", 63.18, 14.27], ["M9", 63.18, 52.27], ["M9", 63.18, 56.27],
    ["M9", 63.18, 60.27], ["M9", 63.18, 64.27], ["M9", 65.88, 2.27], ["M9", 65.88, 6.26], ["M9", 65.88, 10.27], ["M9", 65.88, 14.27],
    ["M9", 65.88, 52.27], ["M9", 65.88, 56.27], ["M9", 65.88, 60.27], ["M9", 65.88, 64.27], ["M9", 68.58, 2.27], ["M9", 68.58, 6.26],
    ["M9", 68.58, 10.27], ["M9", 68.58, 14.27], ["M9", 68.58, 52.27], ["M9", 68.58, 56.27], ["M9", 68.58, 60.27], ["M9", 68.58, 64.27],
    ["M9", 82.08, 27.27], ["M9", 82.08, 31.27], ["M9", 82.08, 35.27], ["M9", 82.08, 39.27], ["M9", 82.08, 77.27], ["M9", 82.08, 81.27],
    ["M9", 82.08, 85.27], ["M9", 82.08, 89.27], ["M9", 84.78, 27.27], ["M9", 84.78, 31.27], ["M9", 84.78, 35.27], ["M9", 84.78, 39.27],
    ["M9", 84.78, 77.27], ["M9", 84.78, 81.27], ["M9", 84.78, 85.27], ["M9", 84.78, 89.27], ["M9", 87.48, 27.27], ["M9", 87.48, 31.27],
    ["M9", 87.48, 35.27], ["M9", 87.48, 39.27], ["M9", 87.48, 77.27], ["M9", 87.48, 81.27], ["M9", 87.48, 85.27], ["M9", 87.48, 89.27],
    ["M9", 90.18, 27.27], ["M9", 90.18, 31.27], ["M9", 90.18, 35.27], ["M9", 90.18, 39.27], ["M9", 90.18, 77.27], ["M9", 90.18, 81.27],
    ["M9", 90.18, 85.27], ["M9", 90.18, 89.27], ["M9", 92.88, 27.27], ["M9", 92.88, 31.27], ["M9", 92.88, 35.27], ["M9", 92.88, 39.27],
    ["M9", 92.88, 77.27], ["M9", 92.88, 81.27], ["M9", 92.88, 85.27], ["M9", 92.88, 89.27], ["M9", 106.38, 2.27], ["M9", 106.38, 6.26],
    ["M9", 106.38, 10.27], ["M9", 106.38, 14.27], ["M9", 106.38, 52.27], ["M9", 106.38, 56.27], ["M9", 106.38, 60.27], ["M9", 106.38, 64.27],
    ["M9", 109.08, 2.27], ["M9", 109.08, 6.26], ["M9", 109.08, 10.27], ["M9", 109.08, 14.27], ["M9", 109.08, 52.27], ["M9", 109.08, 56.27],
    ["M9", 109.08, 60.27], ["M9", 109.08, 64.27], ["M9", 111.78, 2.27], ["M9", 111.78, 6.26], ["M9", 111.78, 10.27], ["M9", 111.78, 14.27],
    ["M9", 111.78, 52.27], ["M9", 111.78, 56.27], ["M9", 111.78, 60.27], ["M9", 111.78, 64.27], ["M9", 114.48, 2.27], ["M9", 114.48, 6.26],
    ["M9", 114.48, 10.27], ["M9", 114.48, 14.27], ["M9", 114.48, 52.27], ["M9", 114.48, 56.27], ["M9", 114.48, 60.27], ["M9", 114.48, 64.27],
    ["M9", 117.18, 2.27], ["M9", 117.18, 6.26], ["M9", 117.18, 10.27], ["M9", 117.18, 14.27], ["M9", 117.18, 52.27], ["M9", 117.18, 56.27],
    ["M9", 117.18, 60.27], ["M9", 117.18, 64.27], ["M9", 119.88, 2.27], ["M9", 119.88, 6.26], ["M9", 119.88, 10.27], ["M9", 119.88, 14.27],
    ["M9", 119.88, 52.27], ["M9", 119.88, 56.27], ["M9", 119.88, 60.27], ["M9", 119.88, 64.27], ["M9", 130.68, 27.27], ["M9", 130.68, 31.27],
    ["M9", 130.68, 35.27], ["M9", 130.68, 39.27], ["M9", 130.68, 77.27], ["M9", 130.68, 81.27], ["M9", 130.68, 85.27], ["M9", 130.68, 89.27],
    ["M9", 133.38, 27.27], ["M9", 133.38, 31.27], ["M9", 133.38, 35.27], ["M9", 133.38, 39.27], ["M9", 133.38, 77.27], ["M9", 133.38, 81.27],
    ["M9", 133.38, 85.27], ["M9", 133.38, 89.27], ["M9", 136.08, 27.27], ["M9", 136.08, 31.27], ["M9", 136.08, 35.27], ["M9", 136.08, 39.27],
    ["M9", 136.08, 77.27], ["M9", 136.08, 81.27], ["M9", 136.08, 85.27], ["M9", 136.08, 89.27], ["M9", 138.78, 27.27], ["M9", 138.78, 31.27],
    ["M9", 138.78, 35.27], ["M9", 138.78, 39.27], ["M9", 138.78, 77.27], ["M9", 138.78, 81.27], ["M9", 138.78, 85.27], ["M9", 138.78, 89.27],
    ["M9", 141.48, 27.27], ["M9", 141.48, 31.27], ["M9", 141.48, 35.27], ["M9", 141.48, 39.27], ["M9", 141.48, 77.27], ["M9", 141.48, 81.27],
    ["M9", 141.48, 85.27], ["M9", 141.48, 89.27], ["M9", 144.18, 27.27], ["M9", 144.18, 31.27], ["M9", 144.18, 35.27], ["M9", 144.18, 39.27],
    ["M9", 144.18, 77.27], ["M9", 144.18, 81.27], ["M9", 144.18, 85.27], ["M9", 144.18, 89.27], ["M9", 154.98, 2.27], ["M9", 154.98, 6.26],
    ["M9", 154.98, 10.27], ["M9", 154.98, 14.27], ["M9", 154.98, 52.27], ["M9", 154.98, 56.27], ["M9", 154.98, 60.27], ["M9", 154.98, 64.27],
    ["M9", 157.68, 2.27], ["M9", 157.68, 6.26], ["M9", 157.68, 10.27], ["M9", 157.68, 14.27], ["M9", 157.68, 52.27], ["M9", 157.68, 56.27],
    ["M9", 157.68, 60.27], ["M9", 157.68, 64.27], ["M9", 160.38, 2.27], ["M9", 160.38, 6.26], ["M9", 160.38, 10.27], ["M9", 160.38, 14.27],
    ["M9", 160.38, 52.27], ["M9", 160.38, 56.27], ["M9", 160.38, 60.27], ["M9", 160.38, 64.27], ["M9", 163.08, 2.27], ["M9", 163.08, 6.26],
    ["M9", 163.08, 10.27], ["M9", 163.08, 14.27], ["M9", 163.08, 52.27], ["M9", 163.08, 56.27], ["M9", 163.08, 60.27], ["M9", 163.08, 64.27],
    ["M9", 165.78, 2.27], ["M9", 165.78, 6.26], ["M9", 165.78, 10.27], ["M9", 165.78, 14.27], ["M9", 165.78, 52.27], ["M9", 165.78, 56.27],
    ["M9", 165.78, 60.27], ["M9", 165.78, 64.27], ["M9", 168.48, 2.27], ["M9", 168.48, 6.26], ["M9", 168.48, 10.27], ["M9", 168.48, 14.27],
    ["M9", 168.48, 52.27], ["M9", 168.48, 56.27], ["M9", 168.48, 60.27], ["M9", 168.48, 64.27], ["M9", 181.98, 27.27], ["M9", 181.98, 31.27],
    ["M9", 181.98, 35.27], ["M9", 181.98, 39.27], ["M9", 181.98, 77.27], ["M9", 181.98, 81.27], ["M9", 181.98, 85.27], ["M9", 181.98, 89.27],
    ["M9", 184.68, 27.27], ["M9", 184.68, 31.27], ["M9", 184.68, 35.27], ["M9", 184.68, 39.27], ["M9", 184.68, 77.27], ["M9", 184.68, 81.27],
    ["M9", 184.68, 85.27], ["M9", 184.68, 89.27], ["M9", 187.38, 27.27], ["M9", 187.38, 31.27], ["M9", 187.38, 35.27], ["M9", 187.38, 39.27],
    ["M9", 187.38, 77.27], ["M9", 187.38, 81.27], ["M9", 187.38, 85.27], ["M9", 187.38, 89.27], ["M9", 190.08, 27.27], ["M9", 190.08, 31.27],
    ["M9", 190.08, 35.27], ["M9", 190.08, 39.27], ["M9", 190.08, 77.27], ["M9", 190.08, 81.27], ["M9", 190.08, 85.27], ["M9", 190.08, 89.27],
    ["M9", 192.78, 27.27], ["M9", 192.78, 31.27], ["M9", 192.78, 35.27], ["M9", 192.78, 39.27], ["M9", 192.78, 77.27], ["M9", 192.78, 81.27],
    ["M9", 192.78, 85.27], ["M9", 192.78, 89.27], ["M9", 195.48, 27.27], ["M9", 195.48, 31.27], ["M9", 195.48, 35.27], ["M9", 195.48, 39.27],
    ["M9", 195.48, 77.27], ["M9", 195.48, 81.27], ["M9", 195.48, 85.27], ["M9", 195.48, 89.27], ["M9", 206.28, 2.27], ["M9", 206.28, 6.26],
    ["M9", 206.28, 10.27], ["M9", 206.28, 14.27], ["M9", 206.28, 52.27], ["M9", 206.28, 56.27], ["M9", 206.28, 60.27], ["M9", 206.28, 64.27],
    ["M9", 208.98, 2.27], ["M9", 208.98, 6.26], ["M9", 208.98, 10.27], ["M9", 208.98, 14.27], ["M9", 208.98, 52.27], ["M9", 208.98, 56.27],
    ["M9", 208.98, 60.27], ["M9", 208.98, 64.27], ["M9", 211.68, 2.27], ["M9", 211.68, 6.26], ["M9", 211.68, 10.27], ["M9", 211.68, 14.27],
    ["M9", 211.68, 52.27], ["M9", 211.68, 56.27], ["M9", 211.68, 60.27], ["M9", 211.68, 64.27], ["M9", 214.38, 2.27], ["M9", 214.38, 6.26],
    ["M9", 214.38, 10.27], ["M9", 214.38, 14.27], ["M9", 214.38, 52.27], ["M9", 214.38, 56.27], ["M9", 214.38, 60.27], ["M9", 214.38, 64.27],
    ["M9", 217.08, 2.27], ["M9", 217.08, 6.26], ["M9", 217.08, 10.27], ["M9", 217.08, 14.27], ["M9", 217.08, 52.27], ["M9", 217.08, 56.27],
    ["M9", 217.08, 60.27], ["M9", 217.08, 64.27], ["M9", 219.78, 2.27], ["M9", 219.78, 6.26], ["M9", 219.78, 10.27], ["M9", 219.78, 14.27],
    ["M9", 219.78, 52.27], ["M9", 219.78, 56.27], ["M9", 219.78, 60.27], ["M9", 219.78, 64.27], ["M9", 230.58, 27.27], ["M9", 230.58, 31.27],
    ["M9", 230.58, 35.27], ["M9", 230.58, 39.27], ["M9", 230.58, 77.27], ["M9", 230.58, 81.27], ["M9", 230.58, 85.27], ["M9", 230.58, 89.27],
    ["M9", 233.28, 27.27], ["M9", 233.28, 31.27], ["M9", 233.28, 35.27], ["M9", 233.28, 39.27], ["M9", 233.28, 77.27], ["M9", 233.28, 81.27],
    ["M9", 233.28, 85.27], ["M9", 233.28, 89.27], ["M9", 235.98, 27.27], ["M9", 235.98, 31.27], ["M9", 235.98, 35.27], ["M9", 235.98, 39.27],
    ["M9", 235.98, 77.27], ["M9", 235.98, 81.27], ["M9", 235.98, 85.27], ["M9", 235.98, 89.27], ["M9", 238.68, 27.27], ["M9", 238.68, 31.27],
    ["M9", 238.68, 35.27], ["M9", 238.68, 39.27], ["M9", 238.68, 77.27], ["M9", 238.68, 81.27], ["M9", 238.68, 85.27], ["M9", 238.68, 89.27],
    ["M9", 241.38, 27.27], ["M9", 241.38, 31.27], ["M9", 241.38, 35.27], ["M9", 241.38, 39.27], ["M9", 241.38, 77.27], ["M9", 241.38, 81.27],
    ["M9", 241.38, 85.27], ["M9", 241.38, 89.27], ["M9", 244.08, 27.27], ["M9", 244.08, 31.27], ["M9", 244.08, 35.27], ["M9", 244.08, 39.27],
    ["M9", 244.08, 77.27], ["M9", 244.08, 81.27], ["M9", 244.08, 85.27], ["M9", 244.08, 89.27], ["M9", 254.88, 2.27], ["M9", 254.88, 6.26],
    ["M9", 254.88, 10.27], ["M9", 254.88, 14.27], ["M9", 254.88, 52.27], ["M9", 254.88, 56.27], ["M9", 254.88, 60.27], ["M9", 254.88, 64.27],
    ["M9", 257.58, 2.27], ["M9", 257.58, 6.26], ["M9", 257.58, 10.27], ["M9", 257.58, 14.27], ["M9", 257.58, 52.27], ["M9", 257.58, 56.27],
    ["M9", 257.58, 60.27], ["M9", 257.58, 64.27], ["M9", 260.28, 2.27], ["M9", 260.28, 6.26], ["M9", 260.28, 10.27], ["M9", 260.28, 14.27],
    ["M9", 260.28, 52.27], ["M9", 260.28, 56.27], ["M9", 260.28, 60.27], ["M9", 260.28, 64.27], ["M9", 262.98, 2.27], ["M9", 262.98, 6.26],
    ["M9", 262.98, 10.27], ["M9", 262.98, 14.27], ["M9", 262.98, 52.27], ["M9", 262.98, 56.27], ["M9", 262.98, 60.27], ["M9", 262.98, 64.27],
    ["M9", 265.68, 2.27], ["M9", 265.68, 6.26], ["M9", 265.68, 10.27], ["M9", 265.68, 14.27], ["M9", 265.68, 52.27], ["M9", 265.68, 56.27],
    ["M9", 265.68, 60.27], ["M9", 265.68, 64.27], ["M9", 268.38, 2.27], ["M9", 268.38, 6.26], ["M9", 268.38, 10.27], ["M9", 268.38, 14.27],
    ["M9", 268.38, 52.27], ["M9", 268.38, 56.27], ["M9", 268.38, 60.27], ["M9", 268.38, 64.27],
]
sources.VSS = [
    ["M9", 5.13, 27.27], ["M9", 5.13, 31.27], ["M9", 5.13, 35.27], ["M9", 5.13, 39.27], ["M9", 5.13, 77.27], ["M9", 5.13, 81.27],
    ["M9", 5.13, 85.27], ["M9", 5.13, 89.27], ["M9", 7.83, 27.27], ["M9", 7.83, 31.27], ["M9", 7.83, 35.27], ["M9", 7.83, 39.27],
    ["M9", 7.83, 77.27], ["M9", 7.83, 81.27], ["M9", 7.83, 85.27], ["M9", 7.83, 89.27], ["M9", 10.53, 27.27], ["M9", 10.53, 31.27],
    ["M9", 10.53, 35.27], ["M9", 10.53, 39.27], ["M9", 10.53, 77.27], ["M9", 10.53, 81.27], ["M9", 10.53, 85.27], ["M9", 10.53, 89.27],
    ["M9", 13.23, 27.27], ["M9", 13.23, 31.27], ["M9", 13.23, 35.27], ["M9", 13.23, 39.27], ["M9", 13.23, 77.27], ["M9", 13.23, 81.27],
    ["M9", 13.23, 85.27], ["M9", 13.23, 89.27], ["M9", 15.93, 27.27], ["M9", 15.93, 31.27], ["M9", 15.93, 35.27], ["M9", 15.93, 39.27],
    ["M9", 15.93, 77.27], ["M9", 15.93, 81.27], ["M9", 15.93, 85.27], ["M9", 15.93, 89.27], ["M9", 18.63, 27.27], ["M9", 18.63, 31.27],
    ["M9", 18.63, 35.27], ["M9", 18.63, 39.27], ["M9", 18.63, 77.27], ["M9", 18.63, 81.27], ["M9", 18.63, 85.27], ["M9", 18.63, 89.27],
    ["M9", 32.13, 2.27], ["M9", 32.13, 6.26], ["M9", 32.13, 10.27], ["M9", 32.13, 14.27], ["M9", 32.13, 52.27], ["M9", 32.13, 56.27],
    ["M9", 32.13, 60.27], ["M9", 32.13, 64.27], ["M9", 34.83, 2.27], ["M9", 34.83, 6.26], ["M9", 34.83, 10.27], ["M9", 34.83, 14.27],
    ["M9", 34.83, 52.27], ["M9", 34.83, 56.27], ["M9", 34.83, 60.27], ["M9", 34.83, 64.27], ["M9", 37.53, 2.27], ["M9", 37.53, 6.26],
    ["M9", 37.53, 10.27], ["M9", 37.53, 14.27], ["M9", 37.53, 52.27], ["M9", 37.53, 56.27], ["M9", 37.53, 60.27], ["M9", 37.53, 64.27],
    ["M9", 40.23, 2.27], ["M9", 40.23, 6.26], ["M9", 40.23, 10.27], ["M9", 40.23, 14.27], ["M9", 40.23, 52.27], ["M9", 40.23, 56.27],
    ["M9", 40.23, 60.27], ["M9", 40.23, 64.27], ["M9", 42.93, 2.27], ["M9", 42.93, 6.26], ["M9", 42.93, 10.27], ["M9", 42.93, 14.27],
    ["M9", 42.93, 52.27], ["M9", 42.93, 56.27], ["M9", 42.93, 60.27], ["M9", 42.93, 64.27], ["M9", 56.43, 27.27], ["M9", 56.43, 31.27],
    ["M9", 56.43, 35.27], ["M9", 56.43, 39.27], ["M9", 56.43, 77.27], ["M9", 56.43, 81.27], ["M9", 56.43, 85.27], ["M9", 56.43, 89.27],
    ["M9", 59.13, 27.27], ["M9", 59.13, 31.27], ["M9", 59.13, 35.27], ["M9", 59.13, 39.27], ["M9", 59.13, 77.27], ["M9", 59.13, 81.27],
    ["M9", 59.13, 85.27], ["M9", 59.13, 89.27], ["M9", 61.83, 27.27], ["M9", 61.83, 31.27], ["M9", 61.83, 35.27], ["M9", 61.83, 39.27],
    ["M9", 61.83, 77.27], ["M9", 61.83, 81.27], ["M9", 61.83, 85.27], ["M9", 61.83, 89.27], ["M9", 64.53, 27.27], ["M9", 64.53, 31.27],
    ["M9", 64.53, 35.27], ["M9", 64.53, 39.27], ["M9", 64.53, 77.27], ["M9", 64.53, 81.27], ["M9", 64.53, 85.27], ["M9", 64.53, 89.27],
    ["M9", 67.23, 27.27], ["M9", 67.23, 31.27], ["M9", 67.23, 35.27], ["M9", 67.23, 39.27], ["M9", 67.23, 77.27], ["M9", 67.23, 81.27],
    ["M9", 67.23, 85.27], ["M9", 67.23, 89.27], ["M9", 69.93, 27.27], ["M9", 69.93, 31.27], ["M9", 69.93, 35.27], ["M9", 69.93, 39.27],
    ["M9", 69.93, 77.27], ["M9", 69.93, 81.27], ["M9", 69.93, 85.27], ["M9", 69.93, 89.27], ["M9", 80.73, 2.27], ["M9", 80.73, 6.26],
    ["M9", 80.73, 10.27], ["M9", 80.73, 14.27], ["M9", 80.73, 52.27], ["M9", 80.73, 56.27], ["M9", 80.73, 60.27], ["M9", 80.73, 64.27],
    ["M9", 83.43, 2.27], ["M9", 83.43, 6.26], ["M9", 83.43, 10.27], ["M9", 83.43, 14.27], ["M9", 83.43, 52.27], ["M9", 83.43, 56.27],
    ["M9", 83.43, 60.27], ["M9", 83.43, 64.27], ["M9", 86.13, 2.27], ["M9", 86.13, 6.26], ["M9", 86.13, 10.27], ["M9", 86.13, 14.27],
    ["M9", 86.13, 52.27], ["M9", 86.13, 56.27], ["M9", 86.13, 60.27], ["M9", 86.13, 64.27], ["M9", 88.83, 2.27], ["M9", 88.83, 6.26],
    ["M9", 88.83, 10.27], ["M9", 88.83, 14.27], ["M9", 88.83, 52.27], ["M9", 88.83, 56.27], ["M9", 88.83, 60.27], ["M9", 88.83, 64.27],
    ["M9", 91.53, 2.27], ["M9", 91.53, 6.26], ["M9", 91.53, 10.27], ["M9", 91.53, 14.27], ["M9", 91.53, 52.27], ["M9", 91.53, 56.27],
    ["M9", 91.53, 60.27], ["M9", 91.53, 64.27], ["M9", 94.23, 2.27], ["M9", 94.23, 6.26], ["M9", 94.23, 10.27], ["M9", 94.23, 14.27],
    ["M9", 94.23, 52.27], ["M9", 94.23, 56.27], ["M9", 94.23, 60.27], ["M9", 94.23, 64.27], ["M9", 105.03, 27.27], ["M9", 105.03, 31.27],
    ["M9", 105.03, 35.27], ["M9", 105.03, 39.27], ["M9", 105.03, 77.27], ["M9", 105.03, 81.27], ["M9", 105.03, 85.27], ["M9", 105.03, 89.27],
    ["M9", 107.73, 27.27], ["M9", 107.73, 31.27], ["M9", 107.73, 35.27], ["M9", 107.73, 39.27], ["M9", 107.73, 77.27], ["M9", 107.73, 81.27],
    ["M9", 107.73, 85.27], ["M9", 107.73, 89.27], ["M9", 110.43, 27.27], ["M9", 110.43, 31.27], ["M9", 110.43, 35.27], ["M9", 110.43, 39.27],
    ["M9", 110.43, 77.27], ["M9", 110.43, 81.27], ["M9", 110.43, 85.27], ["M9", 110.43, 89.27], ["M9", 113.13, 27.27], ["M9", 113.13, 31.27],
    ["M9", 113.13, 35.27], ["M9", 113.13, 39.27], ["M9", 113.13, 77.27], ["M9", 113.13, 81.27], ["M9", 113.13, 85.27], ["M9", 113.13, 89.27],
    ["M9", 115.83, 27.27], ["M9", 115.83, 31.27], ["M9", 115.83, 35.27], ["M9", 115.83, 39.27], ["M9", 115.83, 77.27], ["M9", 115.83, 81.27],
    ["M9", 115.83, 85.27], ["M9", 115.83, 89.27], ["M9", 118.53, 27.27], ["M9", 118.53, 31.27], ["M9", 118.53, 35.27], ["M9", 118.53, 39.27],
    ["M9", 118.53, 77.27], ["M9", 118.53, 81.27], ["M9", 118.53, 85.27], ["M9", 118.53, 89.27], ["M9", 132.03, 2.27], ["M9", 132.03, 6.26],
    ["M9", 132.03, 10.27], ["M9", 132.03, 14.27], ["M9", 132.03, 52.27], ["M9", 132.03, 56.27], ["M9", 132.03, 60.27], ["M9", 132.03, 64.27],
    ["M9", 134.73, 2.27], ["M9", 134.73, 6.26], ["M9", 134.73, 10.27], ["M9", 134.73, 14.27], ["M9", 134.73, 52.27], ["M9", 134.73, 56.27],
    ["M9", 134.73, 60.27], ["M9", 134.73, 64.27], ["M9", 137.43, 2.27], ["M9", 137.43, 6.26], ["M9", 137.43, 10.27], ["M9", 137.43, 14.27],
    ["M9", 137.43, 52.27], ["M9", 137.43, 56.27], ["M9", 137.43, 60.27], ["M9", 137.43, 64.27], ["M9", 140.13, 2.27], ["M9", 140.13, 6.26],
    ["M9", 140.13, 10.27], ["M9", 140.13, 14.27], ["M9", 140.13, 52.27], ["M9", 140.13, 56.27], ["M9", 140.13, 60.27], ["M9", 140.13, 64.27],
    ["M9", 142.83, 2.27], ["M9", 142.83, 6.26], ["M9", 142.83, 10.27], ["M9", 142.83, 14.27], ["M9", 142.83, 52.27], ["M9", 142.83, 56.27],
    ["M9", 142.83, 60.27], ["M9", 142.83, 64.27], ["M9", 156.33, 27.27], ["M9", 156.33, 31.27], ["M9", 156.33, 35.27], ["M9", 156.33, 39.27],
    ["M9", 156.33, 77.27], ["M9", 156.33, 81.27], ["M9", 156.33, 85.27], ["M9", 156.33, 89.27], ["M9", 159.03, 27.27], ["M9", 159.03, 31.27],
    ["M9", 159.03, 35.27], ["M9", 159.03, 39.27], ["M9", 159.03, 77.27], ["M9", 159.03, 81.27], ["M9", 159.03, 85.27], ["M9", 159.03, 89.27],
    ["M9", 161.73, 27.27], ["M9", 161.73, 31.27], ["M9", 161.73, 35.27], ["M9", 161.73, 39.27], ["M9", 161.73, 77.27], ["M9", 161.73, 81.27],
    ["M9", 161.73, 85.27], ["M9", 161.73, 89.27], ["M9", 164.43, 27.27], ["M9", 164.43, 31.27], ["M9", 164.43, 35.27], ["M9", 164.43, 39.27],
    ["M9", 164.43, 77.27], ["M9", 164.43, 81.27], ["M9", 164.43, 85.27], ["M9", 164.43, 89.27], ["M9", 167.13, 27.27], ["M9", 167.13, 31.27],
    ["M9", 167.13, 35.27], ["M9", 167.13, 39.27], ["M9", 167.13, 77.27], ["M9", 167.13, 81.27], ["M9", 167.13, 85.27], ["M9", 167.13, 89.27],
    ["M9", 169.83, 27.27], ["M9", 169.83, 31.27], ["M9", 169.83, 35.27], ["M9", 169.83, 39.27], ["M9", 169.83, 77.27], ["M9", 169.83, 81.27],
    ["M9", 169.83, 85.27], ["M9", 169.83, 89.27], ["M9", 180.63, 2.27], ["M9", 180.63, 6.26], ["M9", 180.63, 10.27], ["M9", 180.63, 14.27],
    ["M9", 180.63, 52.27], ["M9", 180.63, 56.27], ["M9", 180.63, 60.27], ["M9", 180.63, 64.27], ["M9", 183.33, 2.27], ["M9", 183.33, 6.26],
    ["M9", 183.33, 10.27], ["M9", 183.33, 14.27], ["M9", 183.33, 52.27], ["M9", 183.33, 56.27], ["M9", 183.33, 60.27], ["M9", 183.33, 64.27],
    ["M9", 186.03, 2.27], ["M9", 186.03, 6.26], ["M9", 186.03, 10.27], ["M9", 186.03, 14.27], ["M9", 186.03, 52.27], ["M9", 186.03, 56.27],
    ["M9", 186.03, 60.27], ["M9", 186.03, 64.27], ["M9", 188.73, 2.27], ["M9", 188.73, 6.26], ["M9", 188.73, 10.27], ["M9", 188.73, 14.27],
    ["M9", 188.73, 52.27], ["M9", 188.73, 56.27], ["M9", 188.73, 60.27], ["M9", 188.73, 64.27], ["M9", 191.43, 2.27], ["M9", 191.43, 6.26],
    ["M9", 191.43, 10.27], ["M9", 191.43, 14.27], ["M9", 191.43, 52.27], ["M9", 191.43, 56.27], ["M9", 191.43, 60.27], ["M9", 191.43, 64.27],
    ["M9", 194.13, 2.27], ["M9", 194.13, 6.26], ["M9", 194.13, 10.27], ["M9", 194.13, 14.27], ["M9", 194.13, 52.27], ["M9", 194.13, 56.27],
    ["M9", 194.13, 60.27], ["M9", 194.13, 64.27], ["M9", 204.93, 27.27], ["M9", 204.93, 31.27], ["M9", 204.93, 35.27], ["M9", 204.93, 39.27],
    ["M9", 204.93, 77.27], ["M9", 204.93, 81.27], ["M9", 204.93, 85.27], ["M9", 204.93, 89.27], ["M9", 207.63, 27.27], ["M9", 207.63, 31.27],
    ["M9", 207.63, 35.27], ["M9", 207.63, 39.27], ["M9", 207.63, 77.27], ["M9", 207.63, 81.27], ["M9", 207.63, 85.27], ["M9", 207.63, 89.27],
    ["M9", 210.33, 27.27], ["M9", 210.33, 31.27], ["M9", 210.33, 35.27], ["M9", 210.33, 39.27], ["M9", 210.33, 77.27], ["M9", 210.33, 81.27],
    ["M9", 210.33, 85.27], ["M9", 210.33, 89.27], ["M9", 213.03, 27.27], ["M9", 213.03, 31.27], ["M9", 213.03, 35.27], ["M9", 213.03, 39.27],
    ["M9", 213.03, 77.27], ["M9", 213.03, 81.27], ["M9", 213.03, 85.27], ["M9", 213.03, 89.27], ["M9", 215.73, 27.27], ["M9", 215.73, 31.27],
    ["M9", 215.73, 35.27], ["M9", 215.73, 39.27], ["M9", 215.73, 77.27], ["M9", 215.73, 81.27], ["M9", 215.73, 85.27], ["M9", 215.73, 89.27],
    ["M9", 218.43, 27.27], ["M9", 218.43, 31.27], ["M9", 218.43, 35.27], ["M9", 218.43, 39.27], ["M9", 218.43, 77.27], ["M9", 218.43, 81.27],
    ["M9", 218.43, 85.27], ["M9", 218.43, 89.27], ["M9", 231.93, 2.27], ["M9", 231.93, 6.26], ["M9", 231.93, 10.27], ["M9", 231.93, 14.27],
    ["M9", 231.93, 52.27], ["M9", 231.93, 56.27], ["M9", 231.93, 60.27], ["M9", 231.93, 64.27], ["M9", 234.63, 2.27], ["M9", 234.63, 6.26],
    ["M9", 234.63, 10.27], ["M9", 234.63, 14.27], ["M9", 234.63, 52.27], ["M9", 234.63, 56.27], ["M9", 234.63, 60.27], ["M9", 234.63, 64.27],
    ["M9", 237.33, 2.27], ["M9", 237.33, 6.26], ["M9", 237.33, 10.27], ["M9", 237.33, 14.27], ["M9", 237.33, 52.27], ["M9", 237.33, 56.27],
    ["M9", 237.33, 60.27], ["M9", 237.33, 64.27], ["M9", 240.03, 2.27], ["M9", 240.03, 6.26], ["M9", 240.03, 10.27], ["M9", 240.03, 14.27],
    ["M9", 240.03, 52.27], ["M9", 240.03, 56.27], ["M9", 240.03, 60.27], ["M9", 240.03, 64.27], ["M9", 242.73, 2.27], ["M9", 242.73, 6.26],
    ["M9", 242.73, 10.27], ["M9", 242.73, 14.27], ["M9", 242.73, 52.27], ["M9", 242.73, 56.27], ["M9", 242.73, 60.27], ["M9", 242.73, 64.27],
    ["M9", 245.43, 2.27], ["M9", 245.43, 6.26], ["M9", 245.43, 10.27], ["M9", 245.43, 14.27], ["M9", 245.43, 52.27], ["M9", 245.43, 56.27],
    ["M9", 245.43, 60.27], ["M9", 245.43, 64.27], ["M9", 256.23, 27.27], ["M9", 256.23, 31.27], ["M9", 256.23, 35.27], ["M9", 256.23, 39.27],
    ["M9", 256.23, 77.27], ["M9", 256.23, 81.27], ["M9", 256.23, 85.27], ["M9", 256.23, 89.27], ["M9", 258.93, 27.27], ["M9", 258.93, 31.27],
    ["M9", 258.93, 35.27], ["M9", 258.93, 39.27], ["M9", 258.93, 77.27], ["M9", 258.93, 81.27], ["M9", 258.93, 85.27], ["M9", 258.93, 89.27],
    ["M9", 261.63, 27.27], ["M9", 261.63, 31.27], ["M9", 261.63, 35.27], ["M9", 261.63, 39.27], ["M9", 261.63, 77.27], ["M9", 261.63, 81.27],
    ["M9", 261.63, 85.27], ["M9", 261.63, 89.27], ["M9", 264.33, 27.27], ["M9", 264.33, 31.27], ["M9", 264.33, 35.27], ["M9", 264.33, 39.27],
    ["M9", 264.33, 77.27], ["M9", 264.33, 81.27], ["M9", 264.33, 85.27], ["M9", 264.33, 89.27], ["M9", 267.03, 27.27], ["M9", 267.03, 31.27],
    ["M9", 267.03, 35.27], ["M9", 267.03, 39.27], ["M9", 267.03, 77.27], ["M9", 267.03, 81.27], ["M9", 267.03, 85.27], ["M9", 267.03, 89.27],
    ["M9", 269.73, 27.27], ["M9", 269.73, 31.27], ["M9", 269.73, 35.27], ["M9", 269.73, 39.27], ["M9", 269.73, 77.27], ["M9", 269.73, 81.27],
    ["M9", 269.73, 85.27], ["M9", 269.73, 89.27],
]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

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
