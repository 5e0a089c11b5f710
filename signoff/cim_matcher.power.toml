# Written by scripts/power_sources.py from the floorplan's bump table; do not edit.
[power]
sources.VDD = [["M9", 14.390, 12.320], ["M9", 14.390, 16.320], ["M9", 22.723, 12.320], ["M9", 22.723, 16.320], ["M9", 14.390, 104.320], ["M9", 14.390, 108.320], ["M9", 14.390, 112.320], ["M9", 14.390, 116.320], ["M9", 22.723, 104.320], ["M9", 22.723, 108.320], ["M9", 22.723, 112.320], ["M9", 22.723, 116.320], ["M9", 64.388, 54.320], ["M9", 64.388, 58.320], ["M9", 64.388, 62.320], ["M9", 64.388, 66.320], ["M9", 72.721, 54.320], ["M9", 72.721, 58.320], ["M9", 72.721, 62.320], ["M9", 72.721, 66.320], ["M9", 64.388, 154.320], ["M9", 64.388, 158.320], ["M9", 64.388, 162.320], ["M9", 72.721, 154.320], ["M9", 72.721, 158.320], ["M9", 72.721, 162.320], ["M9", 114.386, 12.320], ["M9", 114.386, 16.320], ["M9", 122.719, 12.320], ["M9", 122.719, 16.320], ["M9", 114.386, 104.320], ["M9", 114.386, 108.320], ["M9", 114.386, 112.320], ["M9", 114.386, 116.320], ["M9", 122.719, 104.320], ["M9", 122.719, 108.320], ["M9", 122.719, 112.320], ["M9", 122.719, 116.320], ["M9", 164.384, 54.320], ["M9", 164.384, 58.320], ["M9", 164.384, 62.320], ["M9", 164.384, 66.320], ["M9", 172.717, 54.320], ["M9", 172.717, 58.320], ["M9", 172.717, 62.320], ["M9", 172.717, 66.320], ["M9", 164.384, 154.320], ["M9", 164.384, 158.320], ["M9", 164.384, 162.320], ["M9", 172.717, 154.320], ["M9", 172.717, 158.320], ["M9", 172.717, 162.320], ["M9", 214.382, 12.320], ["M9", 214.382, 16.320], ["M9", 222.715, 12.320], ["M9", 222.715, 16.320], ["M9", 214.382, 104.320], ["M9", 214.382, 108.320], ["M9", 214.382, 112.320], ["M9", 214.382, 116.320], ["M9", 222.715, 104.320], ["M9", 222.715, 108.320], ["M9", 222.715, 112.320], ["M9", 222.715, 116.320], ["M9", 264.380, 54.320], ["M9", 264.380, 58.320], ["M9", 264.380, 62.320], ["M9", 264.380, 66.320], ["M9", 272.713, 54.320], ["M9", 272.713, 58.320], ["M9", 272.713, 62.320], ["M9", 272.713, 66.320], ["M9", 264.380, 154.320], ["M9", 264.380, 158.320], ["M9", 264.380, 162.320], ["M9", 272.713, 154.320], ["M9", 272.713, 158.320], ["M9", 272.713, 162.320], ["M9", 314.378, 12.320], ["M9", 314.378, 16.320], ["M9", 322.711, 12.320], ["M9", 322.711, 16.320], ["M9", 314.378, 104.320], ["M9", 314.378, 108.320], ["M9", 314.378, 112.320], ["M9", 314.378, 116.320], ["M9", 322.711, 104.320], ["M9", 322.711, 108.320], ["M9", 322.711, 112.320], ["M9", 322.711, 116.320]]
sources.VSS = [["M9", 18.557, 54.320], ["M9", 18.557, 58.320], ["M9", 18.557, 62.320], ["M9", 18.557, 66.320], ["M9", 26.890, 54.320], ["M9", 26.890, 58.320], ["M9", 26.890, 62.320], ["M9", 26.890, 66.320], ["M9", 18.557, 154.320], ["M9", 18.557, 158.320], ["M9", 26.890, 154.320], ["M9", 26.890, 158.320], ["M9", 68.555, 12.320], ["M9", 68.555, 16.320], ["M9", 68.555, 8.320], ["M9", 76.888, 12.320], ["M9", 76.888, 16.320], ["M9", 76.888, 8.320], ["M9", 68.555, 104.320], ["M9", 68.555, 108.320], ["M9", 68.555, 112.320], ["M9", 68.555, 116.320], ["M9", 76.888, 104.320], ["M9", 76.888, 108.320], ["M9", 76.888, 112.320], ["M9", 76.888, 116.320], ["M9", 118.553, 54.320], ["M9", 118.553, 58.320], ["M9", 118.553, 62.320], ["M9", 118.553, 66.320], ["M9", 126.886, 54.320], ["M9", 126.886, 58.320], ["M9", 126.886, 62.320], ["M9", 126.886, 66.320], ["M9", 118.553, 154.320], ["M9", 118.553, 158.320], ["M9", 126.886, 154.320], ["M9", 126.886, 158.320], ["M9", 168.551, 12.320], ["M9", 168.551, 16.320], ["M9", 168.551, 8.320], ["M9", 176.884, 12.320], ["M9", 176.884, 16.320], ["M9", 176.884, 8.320], ["M9", 168.551, 104.320], ["M9", 168.551, 108.320], ["M9", 168.551, 112.320], ["M9", 168.551, 116.320], ["M9", 176.884, 104.320], ["M9", 176.884, 108.320], ["M9", 176.884, 112.320], ["M9", 176.884, 116.320], ["M9", 218.549, 54.320], ["M9", 218.549, 58.320], ["M9", 218.549, 62.320], ["M9", 218.549, 66.320], ["M9", 226.882, 54.320], ["M9", 226.882, 58.320], ["M9", 226.882, 62.320], ["M9", 226.882, 66.320], ["M9", 218.549, 154.320], ["M9", 218.549, 158.320], ["M9", 226.882, 154.320], ["M9", 226.882, 158.320], ["M9", 268.547, 12.320], ["M9", 268.547, 16.320], ["M9", 268.547, 8.320], ["M9", 276.880, 12.320], ["M9", 276.880, 16.320], ["M9", 276.880, 8.320], ["M9", 268.547, 104.320], ["M9", 268.547, 108.320], ["M9", 268.547, 112.320], ["M9", 268.547, 116.320], ["M9", 276.880, 104.320], ["M9", 276.880, 108.320], ["M9", 276.880, 112.320], ["M9", 276.880, 116.320], ["M9", 318.545, 54.320], ["M9", 318.545, 58.320], ["M9", 318.545, 62.320], ["M9", 318.545, 66.320], ["M9", 326.878, 54.320], ["M9", 326.878, 58.320], ["M9", 326.878, 62.320], ["M9", 326.878, 66.320], ["M9", 318.545, 154.320], ["M9", 318.545, 158.320], ["M9", 326.878, 154.320], ["M9", 326.878, 158.320]]
