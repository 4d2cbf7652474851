# ------------------------------------------------------------------
# felting_cpe.feed.toml
# Supply feed points of the top, generated
# ------------------------------------------------------------------

# Written by scripts/feed_points.py. Each point lies on an M9 strap
# under a 16 um pad of its rail.

[power]
sources.VDD = [
  ["M9", 18.232, 34.600],
  ["M9", 18.232, 41.800],
  ["M9", 18.232, 49.000],
  ["M9", 72.232, 34.600],
  ["M9", 72.232, 41.800],
  ["M9", 72.232, 49.000],
  ["M9", 115.432, 34.600],
  ["M9", 115.432, 41.800],
  ["M9", 115.432, 49.000],
  ["M9", 126.232, 34.600],
  ["M9", 126.232, 41.800],
  ["M9", 126.232, 49.000],
  ["M9", 169.432, 34.600],
  ["M9", 169.432, 41.800],
  ["M9", 169.432, 49.000],
  ["M9", 223.432, 34.600],
  ["M9", 223.432, 41.800],
  ["M9", 223.432, 49.000],
  ["M9", 266.632, 34.600],
  ["M9", 266.632, 41.800],
  ["M9", 266.632, 49.000],
  ["M9", 277.432, 34.600],
  ["M9", 277.432, 41.800],
  ["M9", 277.432, 49.000],
  ["M9", 320.632, 34.600],
  ["M9", 320.632, 41.800],
  ["M9", 320.632, 49.000],
  ["M9", 18.232, 84.600],
  ["M9", 18.232, 91.800],
  ["M9", 18.232, 99.000],
  ["M9", 72.232, 84.600],
  ["M9", 72.232, 91.800],
  ["M9", 72.232, 99.000],
  ["M9", 115.432, 84.600],
  ["M9", 115.432, 91.800],
  ["M9", 115.432, 99.000],
  ["M9", 126.232, 84.600],
  ["M9", 126.232, 91.800],
  ["M9", 126.232, 99.000],
  ["M9", 169.432, 84.600],
  ["M9", 169.432, 91.800],
  ["M9", 169.432, 99.000],
  ["M9", 223.432, 84.600],
  ["M9", 223.432, 91.800],
  ["M9", 223.432, 99.000],
  ["M9", 266.632, 84.600],
  ["M9", 266.632, 91.800],
  ["M9", 266.632, 99.000],
  ["M9", 277.432, 84.600],
  ["M9", 277.432, 91.800],
  ["M9", 277.432, 99.000],
  ["M9", 320.632, 84.600],
  ["M9", 320.632, 91.800],
  ["M9", 320.632, 99.000],
  ["M9", 18.232, 134.600],
  ["M9", 18.232, 141.800],
  ["M9", 18.232, 149.000],
  ["M9", 72.232, 134.600],
  ["M9", 72.232, 141.800],
  ["M9", 72.232, 149.000],
  ["M9", 115.432, 134.600],
  ["M9", 115.432, 141.800],
  ["M9", 115.432, 149.000],
  ["M9", 126.232, 134.600],
  ["M9", 126.232, 141.800],
  ["M9", 126.232, 149.000],
  ["M9", 169.432, 134.600],
  ["M9", 169.432, 141.800],
  ["M9", 169.432, 149.000],
  ["M9", 223.432, 134.600],
  ["M9", 223.432, 141.800],
  ["M9", 223.432, 149.000],
  ["M9", 266.632, 134.600],
  ["M9", 266.632, 141.800],
  ["M9", 266.632, 149.000],
  ["M9", 277.432, 134.600],
  ["M9", 277.432, 141.800],
  ["M9", 277.432, 149.000],
  ["M9", 320.632, 134.600],
  ["M9", 320.632, 141.800],
  ["M9", 320.632, 149.000],
]
sources.VSS = [
  ["M9", 45.232, 34.600],
  ["M9", 45.232, 41.800],
  ["M9", 45.232, 49.000],
  ["M9", 99.232, 34.600],
  ["M9", 99.232, 41.800],
  ["M9", 99.232, 49.000],
  ["M9", 142.432, 34.600],
  ["M9", 142.432, 41.800],
  ["M9", 142.432, 49.000],
  ["M9", 153.232, 34.600],
  ["M9", 153.232, 41.800],
  ["M9", 153.232, 49.000],
  ["M9", 196.432, 34.600],
  ["M9", 196.432, 41.800],
  ["M9", 196.432, 49.000],
  ["M9", 239.632, 34.600],
  ["M9", 239.632, 41.800],
  ["M9", 239.632, 49.000],
  ["M9", 250.432, 34.600],
  ["M9", 250.432, 41.800],
  ["M9", 250.432, 49.000],
  ["M9", 293.632, 34.600],
  ["M9", 293.632, 41.800],
  ["M9", 293.632, 49.000],
  ["M9", 347.632, 34.600],
  ["M9", 347.632, 41.800],
  ["M9", 347.632, 49.000],
  ["M9", 45.232, 84.600],
  ["M9", 45.232, 91.800],
  ["M9", 45.232, 99.000],
  ["M9", 99.232, 84.600],
  ["M9", 99.232, 91.800],
  ["M9", 99.232, 99.000],
  ["M9", 142.432, 84.600],
  ["M9", 142.432, 91.800],
  ["M9", 142.432, 99.000],
  ["M9", 153.232, 84.600],
  ["M9", 153.232, 91.800],
  ["M9", 153.232, 99.000],
  ["M9", 196.432, 84.600],
  ["M9", 196.432, 91.800],
  ["M9", 196.432, 99.000],
  ["M9", 239.632, 84.600],
  ["M9", 239.632, 91.800],
  ["M9", 239.632, 99.000],
  ["M9", 250.432, 84.600],
  ["M9", 250.432, 91.800],
  ["M9", 250.432, 99.000],
  ["M9", 293.632, 84.600],
  ["M9", 293.632, 91.800],
  ["M9", 293.632, 99.000],
  ["M9", 347.632, 84.600],
  ["M9", 347.632, 91.800],
  ["M9", 347.632, 99.000],
  ["M9", 45.232, 134.600],
  ["M9", 45.232, 141.800],
  ["M9", 45.232, 149.000],
  ["M9", 99.232, 134.600],
  ["M9", 99.232, 141.800],
  ["M9", 99.232, 149.000],
  ["M9", 142.432, 134.600],
  ["M9", 142.432, 141.800],
  ["M9", 142.432, 149.000],
  ["M9", 153.232, 134.600],
  ["M9", 153.232, 141.800],
  ["M9", 153.232, 149.000],
  ["M9", 196.432, 134.600],
  ["M9", 196.432, 141.800],
  ["M9", 196.432, 149.000],
  ["M9", 239.632, 134.600],
  ["M9", 239.632, 141.800],
  ["M9", 239.632, 149.000],
  ["M9", 250.432, 134.600],
  ["M9", 250.432, 141.800],
  ["M9", 250.432, 149.000],
  ["M9", 293.632, 134.600],
  ["M9", 293.632, 141.800],
  ["M9", 293.632, 149.000],
  ["M9", 347.632, 134.600],
  ["M9", 347.632, 141.800],
  ["M9", 347.632, 149.000],
]
