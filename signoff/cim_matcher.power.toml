# Written by scripts/power_sources.py from the floorplan's bump table; do not edit.
[power]
sources.VDD = [["M9", 14.299, 10.160], ["M9", 14.299, 14.160], ["M9", 14.299, 6.160], ["M9", 4.220, 10.160], ["M9", 4.220, 14.160], ["M9", 4.220, 6.160], ["M9", 14.299, 102.160], ["M9", 14.299, 106.160], ["M9", 14.299, 110.160], ["M9", 14.299, 114.160], ["M9", 4.220, 102.160], ["M9", 4.220, 106.160], ["M9", 4.220, 110.160], ["M9", 4.220, 114.160], ["M9", 55.964, 52.160], ["M9", 55.964, 56.160], ["M9", 55.964, 60.160], ["M9", 55.964, 64.160], ["M9", 64.297, 52.160], ["M9", 64.297, 56.160], ["M9", 64.297, 60.160], ["M9", 64.297, 64.160], ["M9", 55.964, 152.160], ["M9", 55.964, 156.160], ["M9", 55.964, 160.160], ["M9", 64.297, 152.160], ["M9", 64.297, 156.160], ["M9", 64.297, 160.160], ["M9", 105.962, 10.160], ["M9", 105.962, 14.160], ["M9", 105.962, 6.160], ["M9", 114.295, 10.160], ["M9", 114.295, 14.160], ["M9", 114.295, 6.160], ["M9", 105.962, 102.160], ["M9", 105.962, 106.160], ["M9", 105.962, 110.160], ["M9", 105.962, 114.160], ["M9", 114.295, 102.160], ["M9", 114.295, 106.160], ["M9", 114.295, 110.160], ["M9", 114.295, 114.160], ["M9", 155.960, 52.160], ["M9", 155.960, 56.160], ["M9", 155.960, 60.160], ["M9", 155.960, 64.160], ["M9", 164.293, 52.160], ["M9", 164.293, 56.160], ["M9", 164.293, 60.160], ["M9", 164.293, 64.160], ["M9", 155.960, 152.160], ["M9", 155.960, 156.160], ["M9", 155.960, 160.160], ["M9", 164.293, 152.160], ["M9", 164.293, 156.160], ["M9", 164.293, 160.160], ["M9", 205.958, 10.160], ["M9", 205.958, 14.160], ["M9", 205.958, 6.160], ["M9", 214.291, 10.160], ["M9", 214.291, 14.160], ["M9", 214.291, 6.160], ["M9", 205.958, 102.160], ["M9", 205.958, 106.160], ["M9", 205.958, 110.160], ["M9", 205.958, 114.160], ["M9", 214.291, 102.160], ["M9", 214.291, 106.160], ["M9", 214.291, 110.160], ["M9", 214.291, 114.160], ["M9", 255.956, 52.160], ["M9", 255.956, 56.160], ["M9", 255.956, 60.160], ["M9", 255.956, 64.160], ["M9", 264.289, 52.160], ["M9", 264.289, 56.160], ["M9", 264.289, 60.160], ["M9", 264.289, 64.160], ["M9", 255.956, 152.160], ["M9", 255.956, 156.160], ["M9", 255.956, 160.160], ["M9", 264.289, 152.160], ["M9", 264.289, 156.160], ["M9", 264.289, 160.160], ["M9", 305.954, 10.160], ["M9", 305.954, 14.160], ["M9", 305.954, 6.160], ["M9", 314.287, 10.160], ["M9", 314.287, 14.160], ["M9", 314.287, 6.160], ["M9", 320.212, 10.160], ["M9", 320.212, 14.160], ["M9", 320.212, 6.160], ["M9", 305.954, 102.160], ["M9", 305.954, 106.160], ["M9", 305.954, 110.160], ["M9", 305.954, 114.160], ["M9", 314.287, 102.160], ["M9", 314.287, 106.160], ["M9", 314.287, 110.160], ["M9", 314.287, 114.160], ["M9", 320.212, 102.160], ["M9", 320.212, 106.160], ["M9", 320.212, 110.160], ["M9", 320.212, 114.160]]
sources.VSS = [["M9", 10.133, 52.160], ["M9", 10.133, 56.160], ["M9", 10.133, 60.160], ["M9", 10.133, 64.160], ["M9", 18.466, 52.160], ["M9", 18.466, 56.160], ["M9", 18.466, 60.160], ["M9", 18.466, 64.160], ["M9", 10.133, 152.160], ["M9", 10.133, 156.160], ["M9", 10.133, 160.160], ["M9", 10.133, 164.160], ["M9", 18.466, 152.160], ["M9", 18.466, 156.160], ["M9", 18.466, 160.160], ["M9", 18.466, 164.160], ["M9", 60.131, 10.160], ["M9", 60.131, 14.160], ["M9", 60.131, 2.160], ["M9", 60.131, 6.160], ["M9", 68.464, 10.160], ["M9", 68.464, 14.160], ["M9", 68.464, 2.160], ["M9", 68.464, 6.160], ["M9", 60.131, 102.160], ["M9", 60.131, 106.160], ["M9", 60.131, 110.160], ["M9", 60.131, 114.160], ["M9", 68.464, 102.160], ["M9", 68.464, 106.160], ["M9", 68.464, 110.160], ["M9", 68.464, 114.160], ["M9", 110.129, 52.160], ["M9", 110.129, 56.160], ["M9", 110.129, 60.160], ["M9", 110.129, 64.160], ["M9", 118.462, 52.160], ["M9", 118.462, 56.160], ["M9", 118.462, 60.160], ["M9", 118.462, 64.160], ["M9", 110.129, 152.160], ["M9", 110.129, 156.160], ["M9", 110.129, 160.160], ["M9", 110.129, 164.160], ["M9", 118.462, 152.160], ["M9", 118.462, 156.160], ["M9", 118.462, 160.160], ["M9", 118.462, 164.160], ["M9", 160.127, 10.160], ["M9", 160.127, 14.160], ["M9", 160.127, 2.160], ["M9", 160.127, 6.160], ["M9", 168.460, 10.160], ["M9", 168.460, 14.160], ["M9", 168.460, 2.160], ["M9", 168.460, 6.160], ["M9", 160.127, 102.160], ["M9", 160.127, 106.160], ["M9", 160.127, 110.160], ["M9", 160.127, 114.160], ["M9", 168.460, 102.160], ["M9", 168.460, 106.160], ["M9", 168.460, 110.160], ["M9", 168.460, 114.160], ["M9", 210.125, 52.160], ["M9", 210.125, 56.160], ["M9", 210.125, 60.160], ["M9", 210.125, 64.160], ["M9", 218.458, 52.160], ["M9", 218.458, 56.160], ["M9", 218.458, 60.160], ["M9", 218.458, 64.160], ["M9", 210.125, 152.160], ["M9", 210.125, 156.160], ["M9", 210.125, 160.160], ["M9", 210.125, 164.160], ["M9", 218.458, 152.160], ["M9", 218.458, 156.160], ["M9", 218.458, 160.160], ["M9", 218.458, 164.160], ["M9", 260.123, 10.160], ["M9", 260.123, 14.160], ["M9", 260.123, 2.160], ["M9", 260.123, 6.160], ["M9", 268.456, 10.160], ["M9", 268.456, 14.160], ["M9", 268.456, 2.160], ["M9", 268.456, 6.160], ["M9", 260.123, 102.160], ["M9", 260.123, 106.160], ["M9", 260.123, 110.160], ["M9", 260.123, 114.160], ["M9", 268.456, 102.160], ["M9", 268.456, 106.160], ["M9", 268.456, 110.160], ["M9", 268.456, 114.160], ["M9", 310.121, 52.160], ["M9", 310.121, 56.160], ["M9", 310.121, 60.160], ["M9", 310.121, 64.160], ["M9", 310.121, 152.160], ["M9", 310.121, 156.160], ["M9", 310.121, 160.160], ["M9", 310.121, 164.160]]
