# Written by scripts/power_sources.py from the floorplan's bump table; do not edit.
[power]
sources.VDD = [["M9", 27.455, 10.800], ["M9", 27.455, 14.800], ["M9", 27.455, 18.800], ["M9", 27.455, 22.800], ["M9", 35.788, 10.800], ["M9", 35.788, 14.800], ["M9", 35.788, 18.800], ["M9", 35.788, 22.800], ["M9", 27.455, 110.800], ["M9", 27.455, 114.800], ["M9", 27.455, 118.800], ["M9", 27.455, 122.800], ["M9", 35.788, 110.800], ["M9", 35.788, 114.800], ["M9", 35.788, 118.800], ["M9", 35.788, 122.800], ["M9", 77.453, 60.800], ["M9", 77.453, 64.800], ["M9", 77.453, 68.800], ["M9", 77.453, 72.800], ["M9", 85.786, 60.800], ["M9", 85.786, 64.800], ["M9", 85.786, 68.800], ["M9", 85.786, 72.800], ["M9", 77.453, 160.800], ["M9", 77.453, 164.800], ["M9", 77.453, 168.800], ["M9", 77.453, 172.800], ["M9", 85.786, 160.800], ["M9", 85.786, 164.800], ["M9", 85.786, 168.800], ["M9", 85.786, 172.800], ["M9", 127.451, 10.800], ["M9", 127.451, 14.800], ["M9", 127.451, 18.800], ["M9", 127.451, 22.800], ["M9", 135.784, 10.800], ["M9", 135.784, 14.800], ["M9", 135.784, 18.800], ["M9", 135.784, 22.800], ["M9", 127.451, 110.800], ["M9", 127.451, 114.800], ["M9", 127.451, 118.800], ["M9", 127.451, 122.800], ["M9", 135.784, 110.800], ["M9", 135.784, 114.800], ["M9", 135.784, 118.800], ["M9", 135.784, 122.800], ["M9", 177.449, 60.800], ["M9", 177.449, 64.800], ["M9", 177.449, 68.800], ["M9", 177.449, 72.800], ["M9", 185.782, 60.800], ["M9", 185.782, 64.800], ["M9", 185.782, 68.800], ["M9", 185.782, 72.800], ["M9", 177.449, 160.800], ["M9", 177.449, 164.800], ["M9", 177.449, 168.800], ["M9", 177.449, 172.800], ["M9", 185.782, 160.800], ["M9", 185.782, 164.800], ["M9", 185.782, 168.800], ["M9", 185.782, 172.800], ["M9", 227.447, 10.800], ["M9", 227.447, 14.800], ["M9", 227.447, 18.800], ["M9", 227.447, 22.800], ["M9", 235.780, 10.800], ["M9", 235.780, 14.800], ["M9", 235.780, 18.800], ["M9", 235.780, 22.800], ["M9", 227.447, 110.800], ["M9", 227.447, 114.800], ["M9", 227.447, 118.800], ["M9", 227.447, 122.800], ["M9", 235.780, 110.800], ["M9", 235.780, 114.800], ["M9", 235.780, 118.800], ["M9", 235.780, 122.800], ["M9", 277.445, 60.800], ["M9", 277.445, 64.800], ["M9", 277.445, 68.800], ["M9", 277.445, 72.800], ["M9", 285.778, 60.800], ["M9", 285.778, 64.800], ["M9", 285.778, 68.800], ["M9", 285.778, 72.800], ["M9", 277.445, 160.800], ["M9", 277.445, 164.800], ["M9", 277.445, 168.800], ["M9", 277.445, 172.800], ["M9", 285.778, 160.800], ["M9", 285.778, 164.800], ["M9", 285.778, 168.800], ["M9", 285.778, 172.800]]
sources.VSS = [["M9", 31.622, 60.800], ["M9", 31.622, 64.800], ["M9", 31.622, 68.800], ["M9", 31.622, 72.800], ["M9", 39.955, 60.800], ["M9", 39.955, 64.800], ["M9", 39.955, 68.800], ["M9", 39.955, 72.800], ["M9", 31.622, 160.800], ["M9", 31.622, 164.800], ["M9", 31.622, 168.800], ["M9", 31.622, 172.800], ["M9", 39.955, 160.800], ["M9", 39.955, 164.800], ["M9", 39.955, 168.800], ["M9", 39.955, 172.800], ["M9", 81.620, 10.800], ["M9", 81.620, 14.800], ["M9", 81.620, 18.800], ["M9", 81.620, 22.800], ["M9", 89.953, 10.800], ["M9", 89.953, 14.800], ["M9", 89.953, 18.800], ["M9", 89.953, 22.800], ["M9", 81.620, 110.800], ["M9", 81.620, 114.800], ["M9", 81.620, 118.800], ["M9", 81.620, 122.800], ["M9", 89.953, 110.800], ["M9", 89.953, 114.800], ["M9", 89.953, 118.800], ["M9", 89.953, 122.800], ["M9", 131.618, 60.800], ["M9", 131.618, 64.800], ["M9", 131.618, 68.800], ["M9", 131.618, 72.800], ["M9", 139.951, 60.800], ["M9", 139.951, 64.800], ["M9", 139.951, 68.800], ["M9", 139.951, 72.800], ["M9", 131.618, 160.800], ["M9", 131.618, 164.800], ["M9", 131.618, 168.800], ["M9", 131.618, 172.800], ["M9", 139.951, 160.800], ["M9", 139.951, 164.800], ["M9", 139.951, 168.800], ["M9", 139.951, 172.800], ["M9", 181.616, 10.800], ["M9", 181.616, 14.800], ["M9", 181.616, 18.800], ["M9", 181.616, 22.800], ["M9", 189.949, 10.800], ["M9", 189.949, 14.800], ["M9", 189.949, 18.800], ["M9", 189.949, 22.800], ["M9", 181.616, 110.800], ["M9", 181.616, 114.800], ["M9", 181.616, 118.800], ["M9", 181.616, 122.800], ["M9", 189.949, 110.800], ["M9", 189.949, 114.800], ["M9", 189.949, 118.800], ["M9", 189.949, 122.800], ["M9", 231.614, 60.800], ["M9", 231.614, 64.800], ["M9", 231.614, 68.800], ["M9", 231.614, 72.800], ["M9", 239.947, 60.800], ["M9", 239.947, 64.800], ["M9", 239.947, 68.800], ["M9", 239.947, 72.800], ["M9", 231.614, 160.800], ["M9", 231.614, 164.800], ["M9", 231.614, 168.800], ["M9", 231.614, 172.800], ["M9", 239.947, 160.800], ["M9", 239.947, 164.800], ["M9", 239.947, 168.800], ["M9", 239.947, 172.800], ["M9", 281.612, 10.800], ["M9", 281.612, 14.800], ["M9", 281.612, 18.800], ["M9", 281.612, 22.800], ["M9", 289.945, 10.800], ["M9", 289.945, 14.800], ["M9", 289.945, 18.800], ["M9", 289.945, 22.800], ["M9", 281.612, 110.800], ["M9", 281.612, 114.800], ["M9", 281.612, 118.800], ["M9", 281.612, 122.800], ["M9", 289.945, 110.800], ["M9", 289.945, 114.800], ["M9", 289.945, 118.800], ["M9", 289.945, 122.800]]
