# ------------------------------------------------------------------
# felting_cpe.feed.toml
# Supply feed points of the top, generated
# ------------------------------------------------------------------

# Written by scripts/feed_points.py. The points lie on the M9 straps
# under each 16 um pad of a rail, and cover their length under it.

[power]
sources.VDD = [
  ["M9", 18.232, 34.600],
  ["M9", 18.232, 36.200],
  ["M9", 18.232, 37.800],
  ["M9", 18.232, 39.400],
  ["M9", 18.232, 41.000],
  ["M9", 18.232, 42.600],
  ["M9", 18.232, 44.200],
  ["M9", 18.232, 45.800],
  ["M9", 18.232, 47.400],
  ["M9", 18.232, 49.000],
  ["M9", 72.232, 34.600],
  ["M9", 72.232, 36.200],
  ["M9", 72.232, 37.800],
  ["M9", 72.232, 39.400],
  ["M9", 72.232, 41.000],
  ["M9", 72.232, 42.600],
  ["M9", 72.232, 44.200],
  ["M9", 72.232, 45.800],
  ["M9", 72.232, 47.400],
  ["M9", 72.232, 49.000],
  ["M9", 115.432, 34.600],
  ["M9", 115.432, 36.200],
  ["M9", 115.432, 37.800],
  ["M9", 115.432, 39.400],
  ["M9", 115.432, 41.000],
  ["M9", 115.432, 42.600],
  ["M9", 115.432, 44.200],
  ["M9", 115.432, 45.800],
  ["M9", 115.432, 47.400],
  ["M9", 115.432, 49.000],
  ["M9", 126.232, 34.600],
  ["M9", 126.232, 36.200],
  ["M9", 126.232, 37.800],
  ["M9", 126.232, 39.400],
  ["M9", 126.232, 41.000],
  ["M9", 126.232, 42.600],
  ["M9", 126.232, 44.200],
  ["M9", 126.232, 45.800],
  ["M9", 126.232, 47.400],
  ["M9", 126.232, 49.000],
  ["M9", 169.432, 34.600],
  ["M9", 169.432, 36.200],
  ["M9", 169.432, 37.800],
  ["M9", 169.432, 39.400],
  ["M9", 169.432, 41.000],
  ["M9", 169.432, 42.600],
  ["M9", 169.432, 44.200],
  ["M9", 169.432, 45.800],
  ["M9", 169.432, 47.400],
  ["M9", 169.432, 49.000],
  ["M9", 223.432, 34.600],
  ["M9", 223.432, 36.200],
  ["M9", 223.432, 37.800],
  ["M9", 223.432, 39.400],
  ["M9", 223.432, 41.000],
  ["M9", 223.432, 42.600],
  ["M9", 223.432, 44.200],
  ["M9", 223.432, 45.800],
  ["M9", 223.432, 47.400],
  ["M9", 223.432, 49.000],
  ["M9", 266.632, 34.600],
  ["M9", 266.632, 36.200],
  ["M9", 266.632, 37.800],
  ["M9", 266.632, 39.400],
  ["M9", 266.632, 41.000],
  ["M9", 266.632, 42.600],
  ["M9", 266.632, 44.200],
  ["M9", 266.632, 45.800],
  ["M9", 266.632, 47.400],
  ["M9", 266.632, 49.000],
  ["M9", 277.432, 34.600],
  ["M9", 277.432, 36.200],
  ["M9", 277.432, 37.800],
  ["M9", 277.432, 39.400],
  ["M9", 277.432, 41.000],
  ["M9", 277.432, 42.600],
  ["M9", 277.432, 44.200],
  ["M9", 277.432, 45.800],
  ["M9", 277.432, 47.400],
  ["M9", 277.432, 49.000],
  ["M9", 320.632, 34.600],
  ["M9", 320.632, 36.200],
  ["M9", 320.632, 37.800],
  ["M9", 320.632, 39.400],
  ["M9", 320.632, 41.000],
  ["M9", 320.632, 42.600],
  ["M9", 320.632, 44.200],
  ["M9", 320.632, 45.800],
  ["M9", 320.632, 47.400],
  ["M9", 320.632, 49.000],
  ["M9", 18.232, 84.600],
  ["M9", 18.232, 86.200],
  ["M9", 18.232, 87.800],
  ["M9", 18.232, 89.400],
  ["M9", 18.232, 91.000],
  ["M9", 18.232, 92.600],
  ["M9", 18.232, 94.200],
  ["M9", 18.232, 95.800],
  ["M9", 18.232, 97.400],
  ["M9", 18.232, 99.000],
  ["M9", 72.232, 84.600],
  ["M9", 72.232, 86.200],
  ["M9", 72.232, 87.800],
  ["M9", 72.232, 89.400],
  ["M9", 72.232, 91.000],
  ["M9", 72.232, 92.600],
  ["M9", 72.232, 94.200],
  ["M9", 72.232, 95.800],
  ["M9", 72.232, 97.400],
  ["M9", 72.232, 99.000],
  ["M9", 115.432, 84.600],
  ["M9", 115.432, 86.200],
  ["M9", 115.432, 87.800],
  ["M9", 115.432, 89.400],
  ["M9", 115.432, 91.000],
  ["M9", 115.432, 92.600],
  ["M9", 115.432, 94.200],
  ["M9", 115.432, 95.800],
  ["M9", 115.432, 97.400],
  ["M9", 115.432, 99.000],
  ["M9", 126.232, 84.600],
  ["M9", 126.232, 86.200],
  ["M9", 126.232, 87.800],
  ["M9", 126.232, 89.400],
  ["M9", 126.232, 91.000],
  ["M9", 126.232, 92.600],
  ["M9", 126.232, 94.200],
  ["M9", 126.232, 95.800],
  ["M9", 126.232, 97.400],
  ["M9", 126.232, 99.000],
  ["M9", 169.432, 84.600],
  ["M9", 169.432, 86.200],
  ["M9", 169.432, 87.800],
  ["M9", 169.432, 89.400],
  ["M9", 169.432, 91.000],
  ["M9", 169.432, 92.600],
  ["M9", 169.432, 94.200],
  ["M9", 169.432, 95.800],
  ["M9", 169.432, 97.400],
  ["M9", 169.432, 99.000],
  ["M9", 223.432, 84.600],
  ["M9", 223.432, 86.200],
  ["M9", 223.432, 87.800],
  ["M9", 223.432, 89.400],
  ["M9", 223.432, 91.000],
  ["M9", 223.432, 92.600],
  ["M9", 223.432, 94.200],
  ["M9", 223.432, 95.800],
  ["M9", 223.432, 97.400],
  ["M9", 223.432, 99.000],
  ["M9", 266.632, 84.600],
  ["M9", 266.632, 86.200],
  ["M9", 266.632, 87.800],
  ["M9", 266.632, 89.400],
  ["M9", 266.632, 91.000],
  ["M9", 266.632, 92.600],
  ["M9", 266.632, 94.200],
  ["M9", 266.632, 95.800],
  ["M9", 266.632, 97.400],
  ["M9", 266.632, 99.000],
  ["M9", 277.432, 84.600],
  ["M9", 277.432, 86.200],
  ["M9", 277.432, 87.800],
  ["M9", 277.432, 89.400],
  ["M9", 277.432, 91.000],
  ["M9", 277.432, 92.600],
  ["M9", 277.432, 94.200],
  ["M9", 277.432, 95.800],
  ["M9", 277.432, 97.400],
  ["M9", 277.432, 99.000],
  ["M9", 320.632, 84.600],
  ["M9", 320.632, 86.200],
  ["M9", 320.632, 87.800],
  ["M9", 320.632, 89.400],
  ["M9", 320.632, 91.000],
  ["M9", 320.632, 92.600],
  ["M9", 320.632, 94.200],
  ["M9", 320.632, 95.800],
  ["M9", 320.632, 97.400],
  ["M9", 320.632, 99.000],
  ["M9", 18.232, 134.600],
  ["M9", 18.232, 136.200],
  ["M9", 18.232, 137.800],
  ["M9", 18.232, 139.400],
  ["M9", 18.232, 141.000],
  ["M9", 18.232, 142.600],
  ["M9", 18.232, 144.200],
  ["M9", 18.232, 145.800],
  ["M9", 18.232, 147.400],
  ["M9", 18.232, 149.000],
  ["M9", 72.232, 134.600],
  ["M9", 72.232, 136.200],
  ["M9", 72.232, 137.800],
  ["M9", 72.232, 139.400],
  ["M9", 72.232, 141.000],
  ["M9", 72.232, 142.600],
  ["M9", 72.232, 144.200],
  ["M9", 72.232, 145.800],
  ["M9", 72.232, 147.400],
  ["M9", 72.232, 149.000],
  ["M9", 115.432, 134.600],
  ["M9", 115.432, 136.200],
  ["M9", 115.432, 137.800],
  ["M9", 115.432, 139.400],
  ["M9", 115.432, 141.000],
  ["M9", 115.432, 142.600],
  ["M9", 115.432, 144.200],
  ["M9", 115.432, 145.800],
  ["M9", 115.432, 147.400],
  ["M9", 115.432, 149.000],
  ["M9", 126.232, 134.600],
  ["M9", 126.232, 136.200],
  ["M9", 126.232, 137.800],
  ["M9", 126.232, 139.400],
  ["M9", 126.232, 141.000],
  ["M9", 126.232, 142.600],
  ["M9", 126.232, 144.200],
  ["M9", 126.232, 145.800],
  ["M9", 126.232, 147.400],
  ["M9", 126.232, 149.000],
  ["M9", 169.432, 134.600],
  ["M9", 169.432, 136.200],
  ["M9", 169.432, 137.800],
  ["M9", 169.432, 139.400],
  ["M9", 169.432, 141.000],
  ["M9", 169.432, 142.600],
  ["M9", 169.432, 144.200],
  ["M9", 169.432, 145.800],
  ["M9", 169.432, 147.400],
  ["M9", 169.432, 149.000],
  ["M9", 223.432, 134.600],
  ["M9", 223.432, 136.200],
  ["M9", 223.432, 137.800],
  ["M9", 223.432, 139.400],
  ["M9", 223.432, 141.000],
  ["M9", 223.432, 142.600],
  ["M9", 223.432, 144.200],
  ["M9", 223.432, 145.800],
  ["M9", 223.432, 147.400],
  ["M9", 223.432, 149.000],
  ["M9", 266.632, 134.600],
  ["M9", 266.632, 136.200],
  ["M9", 266.632, 137.800],
  ["M9", 266.632, 139.400],
  ["M9", 266.632, 141.000],
  ["M9", 266.632, 142.600],
  ["M9", 266.632, 144.200],
  ["M9", 266.632, 145.800],
  ["M9", 266.632, 147.400],
  ["M9", 266.632, 149.000],
  ["M9", 277.432, 134.600],
  ["M9", 277.432, 136.200],
  ["M9", 277.432, 137.800],
  ["M9", 277.432, 139.400],
  ["M9", 277.432, 141.000],
  ["M9", 277.432, 142.600],
  ["M9", 277.432, 144.200],
  ["M9", 277.432, 145.800],
  ["M9", 277.432, 147.400],
  ["M9", 277.432, 149.000],
  ["M9", 320.632, 134.600],
  ["M9", 320.632, 136.200],
  ["M9", 320.632, 137.800],
  ["M9", 320.632, 139.400],
  ["M9", 320.632, 141.000],
  ["M9", 320.632, 142.600],
  ["M9", 320.632, 144.200],
  ["M9", 320.632, 145.800],
  ["M9", 320.632, 147.400],
  ["M9", 320.632, 149.000],
]
sources.VSS = [
  ["M9", 45.232, 34.600],
  ["M9", 45.232, 36.200],
  ["M9", 45.232, 37.800],
  ["M9", 45.232, 39.400],
  ["M9", 45.232, 41.000],
  ["M9", 45.232, 42.600],
  ["M9", 45.232, 44.200],
  ["M9", 45.232, 45.800],
  ["M9", 45.232, 47.400],
  ["M9", 45.232, 49.000],
  ["M9", 99.232, 34.600],
  ["M9", 99.232, 36.200],
  ["M9", 99.232, 37.800],
  ["M9", 99.232, 39.400],
  ["M9", 99.232, 41.000],
  ["M9", 99.232, 42.600],
  ["M9", 99.232, 44.200],
  ["M9", 99.232, 45.800],
  ["M9", 99.232, 47.400],
  ["M9", 99.232, 49.000],
  ["M9", 142.432, 34.600],
  ["M9", 142.432, 36.200],
  ["M9", 142.432, 37.800],
  ["M9", 142.432, 39.400],
  ["M9", 142.432, 41.000],
  ["M9", 142.432, 42.600],
  ["M9", 142.432, 44.200],
  ["M9", 142.432, 45.800],
  ["M9", 142.432, 47.400],
  ["M9", 142.432, 49.000],
  ["M9", 153.232, 34.600],
  ["M9", 153.232, 36.200],
  ["M9", 153.232, 37.800],
  ["M9", 153.232, 39.400],
  ["M9", 153.232, 41.000],
  ["M9", 153.232, 42.600],
  ["M9", 153.232, 44.200],
  ["M9", 153.232, 45.800],
  ["M9", 153.232, 47.400],
  ["M9", 153.232, 49.000],
  ["M9", 196.432, 34.600],
  ["M9", 196.432, 36.200],
  ["M9", 196.432, 37.800],
  ["M9", 196.432, 39.400],
  ["M9", 196.432, 41.000],
  ["M9", 196.432, 42.600],
  ["M9", 196.432, 44.200],
  ["M9", 196.432, 45.800],
  ["M9", 196.432, 47.400],
  ["M9", 196.432, 49.000],
  ["M9", 239.632, 34.600],
  ["M9", 239.632, 36.200],
  ["M9", 239.632, 37.800],
  ["M9", 239.632, 39.400],
  ["M9", 239.632, 41.000],
  ["M9", 239.632, 42.600],
  ["M9", 239.632, 44.200],
  ["M9", 239.632, 45.800],
  ["M9", 239.632, 47.400],
  ["M9", 239.632, 49.000],
  ["M9", 250.432, 34.600],
  ["M9", 250.432, 36.200],
  ["M9", 250.432, 37.800],
  ["M9", 250.432, 39.400],
  ["M9", 250.432, 41.000],
  ["M9", 250.432, 42.600],
  ["M9", 250.432, 44.200],
  ["M9", 250.432, 45.800],
  ["M9", 250.432, 47.400],
  ["M9", 250.432, 49.000],
  ["M9", 293.632, 34.600],
  ["M9", 293.632, 36.200],
  ["M9", 293.632, 37.800],
  ["M9", 293.632, 39.400],
  ["M9", 293.632, 41.000],
  ["M9", 293.632, 42.600],
  ["M9", 293.632, 44.200],
  ["M9", 293.632, 45.800],
  ["M9", 293.632, 47.400],
  ["M9", 293.632, 49.000],
  ["M9", 347.632, 34.600],
  ["M9", 347.632, 36.200],
  ["M9", 347.632, 37.800],
  ["M9", 347.632, 39.400],
  ["M9", 347.632, 41.000],
  ["M9", 347.632, 42.600],
  ["M9", 347.632, 44.200],
  ["M9", 347.632, 45.800],
  ["M9", 347.632, 47.400],
  ["M9", 347.632, 49.000],
  ["M9", 45.232, 84.600],
  ["M9", 45.232, 86.200],
  ["M9", 45.232, 87.800],
  ["M9", 45.232, 89.400],
  ["M9", 45.232, 91.000],
  ["M9", 45.232, 92.600],
  ["M9", 45.232, 94.200],
  ["M9", 45.232, 95.800],
  ["M9", 45.232, 97.400],
  ["M9", 45.232, 99.000],
  ["M9", 99.232, 84.600],
  ["M9", 99.232, 86.200],
  ["M9", 99.232, 87.800],
  ["M9", 99.232, 89.400],
  ["M9", 99.232, 91.000],
  ["M9", 99.232, 92.600],
  ["M9", 99.232, 94.200],
  ["M9", 99.232, 95.800],
  ["M9", 99.232, 97.400],
  ["M9", 99.232, 99.000],
  ["M9", 142.432, 84.600],
  ["M9", 142.432, 86.200],
  ["M9", 142.432, 87.800],
  ["M9", 142.432, 89.400],
  ["M9", 142.432, 91.000],
  ["M9", 142.432, 92.600],
  ["M9", 142.432, 94.200],
  ["M9", 142.432, 95.800],
  ["M9", 142.432, 97.400],
  ["M9", 142.432, 99.000],
  ["M9", 153.232, 84.600],
  ["M9", 153.232, 86.200],
  ["M9", 153.232, 87.800],
  ["M9", 153.232, 89.400],
  ["M9", 153.232, 91.000],
  ["M9", 153.232, 92.600],
  ["M9", 153.232, 94.200],
  ["M9", 153.232, 95.800],
  ["M9", 153.232, 97.400],
  ["M9", 153.232, 99.000],
  ["M9", 196.432, 84.600],
  ["M9", 196.432, 86.200],
  ["M9", 196.432, 87.800],
  ["M9", 196.432, 89.400],
  ["M9", 196.432, 91.000],
  ["M9", 196.432, 92.600],
  ["M9", 196.432, 94.200],
  ["M9", 196.432, 95.800],
  ["M9", 196.432, 97.400],
  ["M9", 196.432, 99.000],
  ["M9", 239.632, 84.600],
  ["M9", 239.632, 86.200],
  ["M9", 239.632, 87.800],
  ["M9", 239.632, 89.400],
  ["M9", 239.632, 91.000],
  ["M9", 239.632, 92.600],
  ["M9", 239.632, 94.200],
  ["M9", 239.632, 95.800],
  ["M9", 239.632, 97.400],
  ["M9", 239.632, 99.000],
  ["M9", 250.432, 84.600],
  ["M9", 250.432, 86.200],
  ["M9", 250.432, 87.800],
  ["M9", 250.432, 89.400],
  ["M9", 250.432, 91.000],
  ["M9", 250.432, 92.600],
  ["M9", 250.432, 94.200],
  ["M9", 250.432, 95.800],
  ["M9", 250.432, 97.400],
  ["M9", 250.432, 99.000],
  ["M9", 293.632, 84.600],
  ["M9", 293.632, 86.200],
  ["M9", 293.632, 87.800],
  ["M9", 293.632, 89.400],
  ["M9", 293.632, 91.000],
  ["M9", 293.632, 92.600],
  ["M9", 293.632, 94.200],
  ["M9", 293.632, 95.800],
  ["M9", 293.632, 97.400],
  ["M9", 293.632, 99.000],
  ["M9", 347.632, 84.600],
  ["M9", 347.632, 86.200],
  ["M9", 347.632, 87.800],
  ["M9", 347.632, 89.400],
  ["M9", 347.632, 91.000],
  ["M9", 347.632, 92.600],
  ["M9", 347.632, 94.200],
  ["M9", 347.632, 95.800],
  ["M9", 347.632, 97.400],
  ["M9", 347.632, 99.000],
  ["M9", 45.232, 134.600],
  ["M9", 45.232, 136.200],
  ["M9", 45.232, 137.800],
  ["M9", 45.232, 139.400],
  ["M9", 45.232, 141.000],
  ["M9", 45.232, 142.600],
  ["M9", 45.232, 144.200],
  ["M9", 45.232, 145.800],
  ["M9", 45.232, 147.400],
  ["M9", 45.232, 149.000],
  ["M9", 99.232, 134.600],
  ["M9", 99.232, 136.200],
  ["M9", 99.232, 137.800],
  ["M9", 99.232, 139.400],
  ["M9", 99.232, 141.000],
  ["M9", 99.232, 142.600],
  ["M9", 99.232, 144.200],
  ["M9", 99.232, 145.800],
  ["M9", 99.232, 147.400],
  ["M9", 99.232, 149.000],
  ["M9", 142.432, 134.600],
  ["M9", 142.432, 136.200],
  ["M9", 142.432, 137.800],
  ["M9", 142.432, 139.400],
  ["M9", 142.432, 141.000],
  ["M9", 142.432, 142.600],
  ["M9", 142.432, 144.200],
  ["M9", 142.432, 145.800],
  ["M9", 142.432, 147.400],
  ["M9", 142.432, 149.000],
  ["M9", 153.232, 134.600],
  ["M9", 153.232, 136.200],
  ["M9", 153.232, 137.800],
  ["M9", 153.232, 139.400],
  ["M9", 153.232, 141.000],
  ["M9", 153.232, 142.600],
  ["M9", 153.232, 144.200],
  ["M9", 153.232, 145.800],
  ["M9", 153.232, 147.400],
  ["M9", 153.232, 149.000],
  ["M9", 196.432, 134.600],
  ["M9", 196.432, 136.200],
  ["M9", 196.432, 137.800],
  ["M9", 196.432, 139.400],
  ["M9", 196.432, 141.000],
  ["M9", 196.432, 142.600],
  ["M9", 196.432, 144.200],
  ["M9", 196.432, 145.800],
  ["M9", 196.432, 147.400],
  ["M9", 196.432, 149.000],
  ["M9", 239.632, 134.600],
  ["M9", 239.632, 136.200],
  ["M9", 239.632, 137.800],
  ["M9", 239.632, 139.400],
  ["M9", 239.632, 141.000],
  ["M9", 239.632, 142.600],
  ["M9", 239.632, 144.200],
  ["M9", 239.632, 145.800],
  ["M9", 239.632, 147.400],
  ["M9", 239.632, 149.000],
  ["M9", 250.432, 134.600],
  ["M9", 250.432, 136.200],
  ["M9", 250.432, 137.800],
  ["M9", 250.432, 139.400],
  ["M9", 250.432, 141.000],
  ["M9", 250.432, 142.600],
  ["M9", 250.432, 144.200],
  ["M9", 250.432, 145.800],
  ["M9", 250.432, 147.400],
  ["M9", 250.432, 149.000],
  ["M9", 293.632, 134.600],
  ["M9", 293.632, 136.200],
  ["M9", 293.632, 137.800],
  ["M9", 293.632, 139.400],
  ["M9", 293.632, 141.000],
  ["M9", 293.632, 142.600],
  ["M9", 293.632, 144.200],
  ["M9", 293.632, 145.800],
  ["M9", 293.632, 147.400],
  ["M9", 293.632, 149.000],
  ["M9", 347.632, 134.600],
  ["M9", 347.632, 136.200],
  ["M9", 347.632, 137.800],
  ["M9", 347.632, 139.400],
  ["M9", 347.632, 141.000],
  ["M9", 347.632, 142.600],
  ["M9", 347.632, 144.200],
  ["M9", 347.632, 145.800],
  ["M9", 347.632, 147.400],
  ["M9", 347.632, 149.000],
]
