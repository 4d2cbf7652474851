# ------------------------------------------------------------------
# felting_cpe.feed.toml
# Supply feed points of the top, generated
# ------------------------------------------------------------------

# Written by scripts/feed_points.py. The points lie on the M9 straps
# under each 16 um pad of a rail, and cover their length under it.

[power]
sources.VDD = [
  ["M9", 15.532, 34.600],
  ["M9", 15.532, 36.200],
  ["M9", 15.532, 37.800],
  ["M9", 15.532, 39.400],
  ["M9", 15.532, 41.000],
  ["M9", 15.532, 42.600],
  ["M9", 15.532, 44.200],
  ["M9", 15.532, 45.800],
  ["M9", 15.532, 47.400],
  ["M9", 15.532, 49.000],
  ["M9", 20.932, 34.600],
  ["M9", 20.932, 36.200],
  ["M9", 20.932, 37.800],
  ["M9", 20.932, 39.400],
  ["M9", 20.932, 41.000],
  ["M9", 20.932, 42.600],
  ["M9", 20.932, 44.200],
  ["M9", 20.932, 45.800],
  ["M9", 20.932, 47.400],
  ["M9", 20.932, 49.000],
  ["M9", 26.332, 34.600],
  ["M9", 26.332, 36.200],
  ["M9", 26.332, 37.800],
  ["M9", 26.332, 39.400],
  ["M9", 26.332, 41.000],
  ["M9", 26.332, 42.600],
  ["M9", 26.332, 44.200],
  ["M9", 26.332, 45.800],
  ["M9", 26.332, 47.400],
  ["M9", 26.332, 49.000],
  ["M9", 64.132, 34.600],
  ["M9", 64.132, 36.200],
  ["M9", 64.132, 37.800],
  ["M9", 64.132, 39.400],
  ["M9", 64.132, 41.000],
  ["M9", 64.132, 42.600],
  ["M9", 64.132, 44.200],
  ["M9", 64.132, 45.800],
  ["M9", 64.132, 47.400],
  ["M9", 64.132, 49.000],
  ["M9", 69.532, 34.600],
  ["M9", 69.532, 36.200],
  ["M9", 69.532, 37.800],
  ["M9", 69.532, 39.400],
  ["M9", 69.532, 41.000],
  ["M9", 69.532, 42.600],
  ["M9", 69.532, 44.200],
  ["M9", 69.532, 45.800],
  ["M9", 69.532, 47.400],
  ["M9", 69.532, 49.000],
  ["M9", 74.932, 34.600],
  ["M9", 74.932, 36.200],
  ["M9", 74.932, 37.800],
  ["M9", 74.932, 39.400],
  ["M9", 74.932, 41.000],
  ["M9", 74.932, 42.600],
  ["M9", 74.932, 44.200],
  ["M9", 74.932, 45.800],
  ["M9", 74.932, 47.400],
  ["M9", 74.932, 49.000],
  ["M9", 118.132, 34.600],
  ["M9", 118.132, 36.200],
  ["M9", 118.132, 37.800],
  ["M9", 118.132, 39.400],
  ["M9", 118.132, 41.000],
  ["M9", 118.132, 42.600],
  ["M9", 118.132, 44.200],
  ["M9", 118.132, 45.800],
  ["M9", 118.132, 47.400],
  ["M9", 118.132, 49.000],
  ["M9", 123.532, 34.600],
  ["M9", 123.532, 36.200],
  ["M9", 123.532, 37.800],
  ["M9", 123.532, 39.400],
  ["M9", 123.532, 41.000],
  ["M9", 123.532, 42.600],
  ["M9", 123.532, 44.200],
  ["M9", 123.532, 45.800],
  ["M9", 123.532, 47.400],
  ["M9", 123.532, 49.000],
  ["M9", 166.732, 34.600],
  ["M9", 166.732, 36.200],
  ["M9", 166.732, 37.800],
  ["M9", 166.732, 39.400],
  ["M9", 166.732, 41.000],
  ["M9", 166.732, 42.600],
  ["M9", 166.732, 44.200],
  ["M9", 166.732, 45.800],
  ["M9", 166.732, 47.400],
  ["M9", 166.732, 49.000],
  ["M9", 172.132, 34.600],
  ["M9", 172.132, 36.200],
  ["M9", 172.132, 37.800],
  ["M9", 172.132, 39.400],
  ["M9", 172.132, 41.000],
  ["M9", 172.132, 42.600],
  ["M9", 172.132, 44.200],
  ["M9", 172.132, 45.800],
  ["M9", 172.132, 47.400],
  ["M9", 172.132, 49.000],
  ["M9", 177.532, 34.600],
  ["M9", 177.532, 36.200],
  ["M9", 177.532, 37.800],
  ["M9", 177.532, 39.400],
  ["M9", 177.532, 41.000],
  ["M9", 177.532, 42.600],
  ["M9", 177.532, 44.200],
  ["M9", 177.532, 45.800],
  ["M9", 177.532, 47.400],
  ["M9", 177.532, 49.000],
  ["M9", 215.332, 34.600],
  ["M9", 215.332, 36.200],
  ["M9", 215.332, 37.800],
  ["M9", 215.332, 39.400],
  ["M9", 215.332, 41.000],
  ["M9", 215.332, 42.600],
  ["M9", 215.332, 44.200],
  ["M9", 215.332, 45.800],
  ["M9", 215.332, 47.400],
  ["M9", 215.332, 49.000],
  ["M9", 220.732, 34.600],
  ["M9", 220.732, 36.200],
  ["M9", 220.732, 37.800],
  ["M9", 220.732, 39.400],
  ["M9", 220.732, 41.000],
  ["M9", 220.732, 42.600],
  ["M9", 220.732, 44.200],
  ["M9", 220.732, 45.800],
  ["M9", 220.732, 47.400],
  ["M9", 220.732, 49.000],
  ["M9", 226.132, 34.600],
  ["M9", 226.132, 36.200],
  ["M9", 226.132, 37.800],
  ["M9", 226.132, 39.400],
  ["M9", 226.132, 41.000],
  ["M9", 226.132, 42.600],
  ["M9", 226.132, 44.200],
  ["M9", 226.132, 45.800],
  ["M9", 226.132, 47.400],
  ["M9", 226.132, 49.000],
  ["M9", 263.932, 34.600],
  ["M9", 263.932, 36.200],
  ["M9", 263.932, 37.800],
  ["M9", 263.932, 39.400],
  ["M9", 263.932, 41.000],
  ["M9", 263.932, 42.600],
  ["M9", 263.932, 44.200],
  ["M9", 263.932, 45.800],
  ["M9", 263.932, 47.400],
  ["M9", 263.932, 49.000],
  ["M9", 269.332, 34.600],
  ["M9", 269.332, 36.200],
  ["M9", 269.332, 37.800],
  ["M9", 269.332, 39.400],
  ["M9", 269.332, 41.000],
  ["M9", 269.332, 42.600],
  ["M9", 269.332, 44.200],
  ["M9", 269.332, 45.800],
  ["M9", 269.332, 47.400],
  ["M9", 269.332, 49.000],
  ["M9", 274.732, 34.600],
  ["M9", 274.732, 36.200],
  ["M9", 274.732, 37.800],
  ["M9", 274.732, 39.400],
  ["M9", 274.732, 41.000],
  ["M9", 274.732, 42.600],
  ["M9", 274.732, 44.200],
  ["M9", 274.732, 45.800],
  ["M9", 274.732, 47.400],
  ["M9", 274.732, 49.000],
  ["M9", 317.932, 34.600],
  ["M9", 317.932, 36.200],
  ["M9", 317.932, 37.800],
  ["M9", 317.932, 39.400],
  ["M9", 317.932, 41.000],
  ["M9", 317.932, 42.600],
  ["M9", 317.932, 44.200],
  ["M9", 317.932, 45.800],
  ["M9", 317.932, 47.400],
  ["M9", 317.932, 49.000],
  ["M9", 323.332, 34.600],
  ["M9", 323.332, 36.200],
  ["M9", 323.332, 37.800],
  ["M9", 323.332, 39.400],
  ["M9", 323.332, 41.000],
  ["M9", 323.332, 42.600],
  ["M9", 323.332, 44.200],
  ["M9", 323.332, 45.800],
  ["M9", 323.332, 47.400],
  ["M9", 323.332, 49.000],
  ["M9", 15.532, 84.600],
  ["M9", 15.532, 86.200],
  ["M9", 15.532, 87.800],
  ["M9", 15.532, 89.400],
  ["M9", 15.532, 91.000],
  ["M9", 15.532, 92.600],
  ["M9", 15.532, 94.200],
  ["M9", 15.532, 95.800],
  ["M9", 15.532, 97.400],
  ["M9", 15.532, 99.000],
  ["M9", 20.932, 84.600],
  ["M9", 20.932, 86.200],
  ["M9", 20.932, 87.800],
  ["M9", 20.932, 89.400],
  ["M9", 20.932, 91.000],
  ["M9", 20.932, 92.600],
  ["M9", 20.932, 94.200],
  ["M9", 20.932, 95.800],
  ["M9", 20.932, 97.400],
  ["M9", 20.932, 99.000],
  ["M9", 26.332, 84.600],
  ["M9", 26.332, 86.200],
  ["M9", 26.332, 87.800],
  ["M9", 26.332, 89.400],
  ["M9", 26.332, 91.000],
  ["M9", 26.332, 92.600],
  ["M9", 26.332, 94.200],
  ["M9", 26.332, 95.800],
  ["M9", 26.332, 97.400],
  ["M9", 26.332, 99.000],
  ["M9", 64.132, 84.600],
  ["M9", 64.132, 86.200],
  ["M9", 64.132, 87.800],
  ["M9", 64.132, 89.400],
  ["M9", 64.132, 91.000],
  ["M9", 64.132, 92.600],
  ["M9", 64.132, 94.200],
  ["M9", 64.132, 95.800],
  ["M9", 64.132, 97.400],
  ["M9", 64.132, 99.000],
  ["M9", 69.532, 84.600],
  ["M9", 69.532, 86.200],
  ["M9", 69.532, 87.800],
  ["M9", 69.532, 89.400],
  ["M9", 69.532, 91.000],
  ["M9", 69.532, 92.600],
  ["M9", 69.532, 94.200],
  ["M9", 69.532, 95.800],
  ["M9", 69.532, 97.400],
  ["M9", 69.532, 99.000],
  ["M9", 74.932, 84.600],
  ["M9", 74.932, 86.200],
  ["M9", 74.932, 87.800],
  ["M9", 74.932, 89.400],
  ["M9", 74.932, 91.000],
  ["M9", 74.932, 92.600],
  ["M9", 74.932, 94.200],
  ["M9", 74.932, 95.800],
  ["M9", 74.932, 97.400],
  ["M9", 74.932, 99.000],
  ["M9", 118.132, 84.600],
  ["M9", 118.132, 86.200],
  ["M9", 118.132, 87.800],
  ["M9", 118.132, 89.400],
  ["M9", 118.132, 91.000],
  ["M9", 118.132, 92.600],
  ["M9", 118.132, 94.200],
  ["M9", 118.132, 95.800],
  ["M9", 118.132, 97.400],
  ["M9", 118.132, 99.000],
  ["M9", 123.532, 84.600],
  ["M9", 123.532, 86.200],
  ["M9", 123.532, 87.800],
  ["M9", 123.532, 89.400],
  ["M9", 123.532, 91.000],
  ["M9", 123.532, 92.600],
  ["M9", 123.532, 94.200],
  ["M9", 123.532, 95.800],
  ["M9", 123.532, 97.400],
  ["M9", 123.532, 99.000],
  ["M9", 166.732, 84.600],
  ["M9", 166.732, 86.200],
  ["M9", 166.732, 87.800],
  ["M9", 166.732, 89.400],
  ["M9", 166.732, 91.000],
  ["M9", 166.732, 92.600],
  ["M9", 166.732, 94.200],
  ["M9", 166.732, 95.800],
  ["M9", 166.732, 97.400],
  ["M9", 166.732, 99.000],
  ["M9", 172.132, 84.600],
  ["M9", 172.132, 86.200],
  ["M9", 172.132, 87.800],
  ["M9", 172.132, 89.400],
  ["M9", 172.132, 91.000],
  ["M9", 172.132, 92.600],
  ["M9", 172.132, 94.200],
  ["M9", 172.132, 95.800],
  ["M9", 172.132, 97.400],
  ["M9", 172.132, 99.000],
  ["M9", 177.532, 84.600],
  ["M9", 177.532, 86.200],
  ["M9", 177.532, 87.800],
  ["M9", 177.532, 89.400],
  ["M9", 177.532, 91.000],
  ["M9", 177.532, 92.600],
  ["M9", 177.532, 94.200],
  ["M9", 177.532, 95.800],
  ["M9", 177.532, 97.400],
  ["M9", 177.532, 99.000],
  ["M9", 215.332, 84.600],
  ["M9", 215.332, 86.200],
  ["M9", 215.332, 87.800],
  ["M9", 215.332, 89.400],
  ["M9", 215.332, 91.000],
  ["M9", 215.332, 92.600],
  ["M9", 215.332, 94.200],
  ["M9", 215.332, 95.800],
  ["M9", 215.332, 97.400],
  ["M9", 215.332, 99.000],
  ["M9", 220.732, 84.600],
  ["M9", 220.732, 86.200],
  ["M9", 220.732, 87.800],
  ["M9", 220.732, 89.400],
  ["M9", 220.732, 91.000],
  ["M9", 220.732, 92.600],
  ["M9", 220.732, 94.200],
  ["M9", 220.732, 95.800],
  ["M9", 220.732, 97.400],
  ["M9", 220.732, 99.000],
  ["M9", 226.132, 84.600],
  ["M9", 226.132, 86.200],
  ["M9", 226.132, 87.800],
  ["M9", 226.132, 89.400],
  ["M9", 226.132, 91.000],
  ["M9", 226.132, 92.600],
  ["M9", 226.132, 94.200],
  ["M9", 226.132, 95.800],
  ["M9", 226.132, 97.400],
  ["M9", 226.132, 99.000],
  ["M9", 263.932, 84.600],
  ["M9", 263.932, 86.200],
  ["M9", 263.932, 87.800],
  ["M9", 263.932, 89.400],
  ["M9", 263.932, 91.000],
  ["M9", 263.932, 92.600],
  ["M9", 263.932, 94.200],
  ["M9", 263.932, 95.800],
  ["M9", 263.932, 97.400],
  ["M9", 263.932, 99.000],
  ["M9", 269.332, 84.600],
  ["M9", 269.332, 86.200],
  ["M9", 269.332, 87.800],
  ["M9", 269.332, 89.400],
  ["M9", 269.332, 91.000],
  ["M9", 269.332, 92.600],
  ["M9", 269.332, 94.200],
  ["M9", 269.332, 95.800],
  ["M9", 269.332, 97.400],
  ["M9", 269.332, 99.000],
  ["M9", 274.732, 84.600],
  ["M9", 274.732, 86.200],
  ["M9", 274.732, 87.800],
  ["M9", 274.732, 89.400],
  ["M9", 274.732, 91.000],
  ["M9", 274.732, 92.600],
  ["M9", 274.732, 94.200],
  ["M9", 274.732, 95.800],
  ["M9", 274.732, 97.400],
  ["M9", 274.732, 99.000],
  ["M9", 317.932, 84.600],
  ["M9", 317.932, 86.200],
  ["M9", 317.932, 87.800],
  ["M9", 317.932, 89.400],
  ["M9", 317.932, 91.000],
  ["M9", 317.932, 92.600],
  ["M9", 317.932, 94.200],
  ["M9", 317.932, 95.800],
  ["M9", 317.932, 97.400],
  ["M9", 317.932, 99.000],
  ["M9", 323.332, 84.600],
  ["M9", 323.332, 86.200],
  ["M9", 323.332, 87.800],
  ["M9", 323.332, 89.400],
  ["M9", 323.332, 91.000],
  ["M9", 323.332, 92.600],
  ["M9", 323.332, 94.200],
  ["M9", 323.332, 95.800],
  ["M9", 323.332, 97.400],
  ["M9", 323.332, 99.000],
  ["M9", 15.532, 134.600],
  ["M9", 15.532, 136.200],
  ["M9", 15.532, 137.800],
  ["M9", 15.532, 139.400],
  ["M9", 15.532, 141.000],
  ["M9", 15.532, 142.600],
  ["M9", 15.532, 144.200],
  ["M9", 15.532, 145.800],
  ["M9", 15.532, 147.400],
  ["M9", 15.532, 149.000],
  ["M9", 20.932, 134.600],
  ["M9", 20.932, 136.200],
  ["M9", 20.932, 137.800],
  ["M9", 20.932, 139.400],
  ["M9", 20.932, 141.000],
  ["M9", 20.932, 142.600],
  ["M9", 20.932, 144.200],
  ["M9", 20.932, 145.800],
  ["M9", 20.932, 147.400],
  ["M9", 20.932, 149.000],
  ["M9", 26.332, 134.600],
  ["M9", 26.332, 136.200],
  ["M9", 26.332, 137.800],
  ["M9", 26.332, 139.400],
  ["M9", 26.332, 141.000],
  ["M9", 26.332, 142.600],
  ["M9", 26.332, 144.200],
  ["M9", 26.332, 145.800],
  ["M9", 26.332, 147.400],
  ["M9", 26.332, 149.000],
  ["M9", 64.132, 134.600],
  ["M9", 64.132, 136.200],
  ["M9", 64.132, 137.800],
  ["M9", 64.132, 139.400],
  ["M9", 64.132, 141.000],
  ["M9", 64.132, 142.600],
  ["M9", 64.132, 144.200],
  ["M9", 64.132, 145.800],
  ["M9", 64.132, 147.400],
  ["M9", 64.132, 149.000],
  ["M9", 69.532, 134.600],
  ["M9", 69.532, 136.200],
  ["M9", 69.532, 137.800],
  ["M9", 69.532, 139.400],
  ["M9", 69.532, 141.000],
  ["M9", 69.532, 142.600],
  ["M9", 69.532, 144.200],
  ["M9", 69.532, 145.800],
  ["M9", 69.532, 147.400],
  ["M9", 69.532, 149.000],
  ["M9", 74.932, 134.600],
  ["M9", 74.932, 136.200],
  ["M9", 74.932, 137.800],
  ["M9", 74.932, 139.400],
  ["M9", 74.932, 141.000],
  ["M9", 74.932, 142.600],
  ["M9", 74.932, 144.200],
  ["M9", 74.932, 145.800],
  ["M9", 74.932, 147.400],
  ["M9", 74.932, 149.000],
  ["M9", 118.132, 134.600],
  ["M9", 118.132, 136.200],
  ["M9", 118.132, 137.800],
  ["M9", 118.132, 139.400],
  ["M9", 118.132, 141.000],
  ["M9", 118.132, 142.600],
  ["M9", 118.132, 144.200],
  ["M9", 118.132, 145.800],
  ["M9", 118.132, 147.400],
  ["M9", 118.132, 149.000],
  ["M9", 123.532, 134.600],
  ["M9", 123.532, 136.200],
  ["M9", 123.532, 137.800],
  ["M9", 123.532, 139.400],
  ["M9", 123.532, 141.000],
  ["M9", 123.532, 142.600],
  ["M9", 123.532, 144.200],
  ["M9", 123.532, 145.800],
  ["M9", 123.532, 147.400],
  ["M9", 123.532, 149.000],
  ["M9", 166.732, 134.600],
  ["M9", 166.732, 136.200],
  ["M9", 166.732, 137.800],
  ["M9", 166.732, 139.400],
  ["M9", 166.732, 141.000],
  ["M9", 166.732, 142.600],
  ["M9", 166.732, 144.200],
  ["M9", 166.732, 145.800],
  ["M9", 166.732, 147.400],
  ["M9", 166.732, 149.000],
  ["M9", 172.132, 134.600],
  ["M9", 172.132, 136.200],
  ["M9", 172.132, 137.800],
  ["M9", 172.132, 139.400],
  ["M9", 172.132, 141.000],
  ["M9", 172.132, 142.600],
  ["M9", 172.132, 144.200],
  ["M9", 172.132, 145.800],
  ["M9", 172.132, 147.400],
  ["M9", 172.132, 149.000],
  ["M9", 177.532, 134.600],
  ["M9", 177.532, 136.200],
  ["M9", 177.532, 137.800],
  ["M9", 177.532, 139.400],
  ["M9", 177.532, 141.000],
  ["M9", 177.532, 142.600],
  ["M9", 177.532, 144.200],
  ["M9", 177.532, 145.800],
  ["M9", 177.532, 147.400],
  ["M9", 177.532, 149.000],
  ["M9", 215.332, 134.600],
  ["M9", 215.332, 136.200],
  ["M9", 215.332, 137.800],
  ["M9", 215.332, 139.400],
  ["M9", 215.332, 141.000],
  ["M9", 215.332, 142.600],
  ["M9", 215.332, 144.200],
  ["M9", 215.332, 145.800],
  ["M9", 215.332, 147.400],
  ["M9", 215.332, 149.000],
  ["M9", 220.732, 134.600],
  ["M9", 220.732, 136.200],
  ["M9", 220.732, 137.800],
  ["M9", 220.732, 139.400],
  ["M9", 220.732, 141.000],
  ["M9", 220.732, 142.600],
  ["M9", 220.732, 144.200],
  ["M9", 220.732, 145.800],
  ["M9", 220.732, 147.400],
  ["M9", 220.732, 149.000],
  ["M9", 226.132, 134.600],
  ["M9", 226.132, 136.200],
  ["M9", 226.132, 137.800],
  ["M9", 226.132, 139.400],
  ["M9", 226.132, 141.000],
  ["M9", 226.132, 142.600],
  ["M9", 226.132, 144.200],
  ["M9", 226.132, 145.800],
  ["M9", 226.132, 147.400],
  ["M9", 226.132, 149.000],
  ["M9", 263.932, 134.600],
  ["M9", 263.932, 136.200],
  ["M9", 263.932, 137.800],
  ["M9", 263.932, 139.400],
  ["M9", 263.932, 141.000],
  ["M9", 263.932, 142.600],
  ["M9", 263.932, 144.200],
  ["M9", 263.932, 145.800],
  ["M9", 263.932, 147.400],
  ["M9", 263.932, 149.000],
  ["M9", 269.332, 134.600],
  ["M9", 269.332, 136.200],
  ["M9", 269.332, 137.800],
  ["M9", 269.332, 139.400],
  ["M9", 269.332, 141.000],
  ["M9", 269.332, 142.600],
  ["M9", 269.332, 144.200],
  ["M9", 269.332, 145.800],
  ["M9", 269.332, 147.400],
  ["M9", 269.332, 149.000],
  ["M9", 274.732, 134.600],
  ["M9", 274.732, 136.200],
  ["M9", 274.732, 137.800],
  ["M9", 274.732, 139.400],
  ["M9", 274.732, 141.000],
  ["M9", 274.732, 142.600],
  ["M9", 274.732, 144.200],
  ["M9", 274.732, 145.800],
  ["M9", 274.732, 147.400],
  ["M9", 274.732, 149.000],
  ["M9", 317.932, 134.600],
  ["M9", 317.932, 136.200],
  ["M9", 317.932, 137.800],
  ["M9", 317.932, 139.400],
  ["M9", 317.932, 141.000],
  ["M9", 317.932, 142.600],
  ["M9", 317.932, 144.200],
  ["M9", 317.932, 145.800],
  ["M9", 317.932, 147.400],
  ["M9", 317.932, 149.000],
  ["M9", 323.332, 134.600],
  ["M9", 323.332, 136.200],
  ["M9", 323.332, 137.800],
  ["M9", 323.332, 139.400],
  ["M9", 323.332, 141.000],
  ["M9", 323.332, 142.600],
  ["M9", 323.332, 144.200],
  ["M9", 323.332, 145.800],
  ["M9", 323.332, 147.400],
  ["M9", 323.332, 149.000],
]
sources.VSS = [
  ["M9", 39.832, 34.600],
  ["M9", 39.832, 36.200],
  ["M9", 39.832, 37.800],
  ["M9", 39.832, 39.400],
  ["M9", 39.832, 41.000],
  ["M9", 39.832, 42.600],
  ["M9", 39.832, 44.200],
  ["M9", 39.832, 45.800],
  ["M9", 39.832, 47.400],
  ["M9", 39.832, 49.000],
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
  ["M9", 50.632, 34.600],
  ["M9", 50.632, 36.200],
  ["M9", 50.632, 37.800],
  ["M9", 50.632, 39.400],
  ["M9", 50.632, 41.000],
  ["M9", 50.632, 42.600],
  ["M9", 50.632, 44.200],
  ["M9", 50.632, 45.800],
  ["M9", 50.632, 47.400],
  ["M9", 50.632, 49.000],
  ["M9", 93.832, 34.600],
  ["M9", 93.832, 36.200],
  ["M9", 93.832, 37.800],
  ["M9", 93.832, 39.400],
  ["M9", 93.832, 41.000],
  ["M9", 93.832, 42.600],
  ["M9", 93.832, 44.200],
  ["M9", 93.832, 45.800],
  ["M9", 93.832, 47.400],
  ["M9", 93.832, 49.000],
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
  ["M9", 147.832, 34.600],
  ["M9", 147.832, 36.200],
  ["M9", 147.832, 37.800],
  ["M9", 147.832, 39.400],
  ["M9", 147.832, 41.000],
  ["M9", 147.832, 42.600],
  ["M9", 147.832, 44.200],
  ["M9", 147.832, 45.800],
  ["M9", 147.832, 47.400],
  ["M9", 147.832, 49.000],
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
  ["M9", 191.032, 34.600],
  ["M9", 191.032, 36.200],
  ["M9", 191.032, 37.800],
  ["M9", 191.032, 39.400],
  ["M9", 191.032, 41.000],
  ["M9", 191.032, 42.600],
  ["M9", 191.032, 44.200],
  ["M9", 191.032, 45.800],
  ["M9", 191.032, 47.400],
  ["M9", 191.032, 49.000],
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
  ["M9", 201.832, 34.600],
  ["M9", 201.832, 36.200],
  ["M9", 201.832, 37.800],
  ["M9", 201.832, 39.400],
  ["M9", 201.832, 41.000],
  ["M9", 201.832, 42.600],
  ["M9", 201.832, 44.200],
  ["M9", 201.832, 45.800],
  ["M9", 201.832, 47.400],
  ["M9", 201.832, 49.000],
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
  ["M9", 245.032, 34.600],
  ["M9", 245.032, 36.200],
  ["M9", 245.032, 37.800],
  ["M9", 245.032, 39.400],
  ["M9", 245.032, 41.000],
  ["M9", 245.032, 42.600],
  ["M9", 245.032, 44.200],
  ["M9", 245.032, 45.800],
  ["M9", 245.032, 47.400],
  ["M9", 245.032, 49.000],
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
  ["M9", 299.032, 34.600],
  ["M9", 299.032, 36.200],
  ["M9", 299.032, 37.800],
  ["M9", 299.032, 39.400],
  ["M9", 299.032, 41.000],
  ["M9", 299.032, 42.600],
  ["M9", 299.032, 44.200],
  ["M9", 299.032, 45.800],
  ["M9", 299.032, 47.400],
  ["M9", 299.032, 49.000],
  ["M9", 342.232, 34.600],
  ["M9", 342.232, 36.200],
  ["M9", 342.232, 37.800],
  ["M9", 342.232, 39.400],
  ["M9", 342.232, 41.000],
  ["M9", 342.232, 42.600],
  ["M9", 342.232, 44.200],
  ["M9", 342.232, 45.800],
  ["M9", 342.232, 47.400],
  ["M9", 342.232, 49.000],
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
  ["M9", 353.032, 34.600],
  ["M9", 353.032, 36.200],
  ["M9", 353.032, 37.800],
  ["M9", 353.032, 39.400],
  ["M9", 353.032, 41.000],
  ["M9", 353.032, 42.600],
  ["M9", 353.032, 44.200],
  ["M9", 353.032, 45.800],
  ["M9", 353.032, 47.400],
  ["M9", 353.032, 49.000],
  ["M9", 39.832, 84.600],
  ["M9", 39.832, 86.200],
  ["M9", 39.832, 87.800],
  ["M9", 39.832, 89.400],
  ["M9", 39.832, 91.000],
  ["M9", 39.832, 92.600],
  ["M9", 39.832, 94.200],
  ["M9", 39.832, 95.800],
  ["M9", 39.832, 97.400],
  ["M9", 39.832, 99.000],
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
  ["M9", 50.632, 84.600],
  ["M9", 50.632, 86.200],
  ["M9", 50.632, 87.800],
  ["M9", 50.632, 89.400],
  ["M9", 50.632, 91.000],
  ["M9", 50.632, 92.600],
  ["M9", 50.632, 94.200],
  ["M9", 50.632, 95.800],
  ["M9", 50.632, 97.400],
  ["M9", 50.632, 99.000],
  ["M9", 93.832, 84.600],
  ["M9", 93.832, 86.200],
  ["M9", 93.832, 87.800],
  ["M9", 93.832, 89.400],
  ["M9", 93.832, 91.000],
  ["M9", 93.832, 92.600],
  ["M9", 93.832, 94.200],
  ["M9", 93.832, 95.800],
  ["M9", 93.832, 97.400],
  ["M9", 93.832, 99.000],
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
  ["M9", 147.832, 84.600],
  ["M9", 147.832, 86.200],
  ["M9", 147.832, 87.800],
  ["M9", 147.832, 89.400],
  ["M9", 147.832, 91.000],
  ["M9", 147.832, 92.600],
  ["M9", 147.832, 94.200],
  ["M9", 147.832, 95.800],
  ["M9", 147.832, 97.400],
  ["M9", 147.832, 99.000],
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
  ["M9", 191.032, 84.600],
  ["M9", 191.032, 86.200],
  ["M9", 191.032, 87.800],
  ["M9", 191.032, 89.400],
  ["M9", 191.032, 91.000],
  ["M9", 191.032, 92.600],
  ["M9", 191.032, 94.200],
  ["M9", 191.032, 95.800],
  ["M9", 191.032, 97.400],
  ["M9", 191.032, 99.000],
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
  ["M9", 201.832, 84.600],
  ["M9", 201.832, 86.200],
  ["M9", 201.832, 87.800],
  ["M9", 201.832, 89.400],
  ["M9", 201.832, 91.000],
  ["M9", 201.832, 92.600],
  ["M9", 201.832, 94.200],
  ["M9", 201.832, 95.800],
  ["M9", 201.832, 97.400],
  ["M9", 201.832, 99.000],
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
  ["M9", 245.032, 84.600],
  ["M9", 245.032, 86.200],
  ["M9", 245.032, 87.800],
  ["M9", 245.032, 89.400],
  ["M9", 245.032, 91.000],
  ["M9", 245.032, 92.600],
  ["M9", 245.032, 94.200],
  ["M9", 245.032, 95.800],
  ["M9", 245.032, 97.400],
  ["M9", 245.032, 99.000],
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
  ["M9", 299.032, 84.600],
  ["M9", 299.032, 86.200],
  ["M9", 299.032, 87.800],
  ["M9", 299.032, 89.400],
  ["M9", 299.032, 91.000],
  ["M9", 299.032, 92.600],
  ["M9", 299.032, 94.200],
  ["M9", 299.032, 95.800],
  ["M9", 299.032, 97.400],
  ["M9", 299.032, 99.000],
  ["M9", 342.232, 84.600],
  ["M9", 342.232, 86.200],
  ["M9", 342.232, 87.800],
  ["M9", 342.232, 89.400],
  ["M9", 342.232, 91.000],
  ["M9", 342.232, 92.600],
  ["M9", 342.232, 94.200],
  ["M9", 342.232, 95.800],
  ["M9", 342.232, 97.400],
  ["M9", 342.232, 99.000],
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
  ["M9", 353.032, 84.600],
  ["M9", 353.032, 86.200],
  ["M9", 353.032, 87.800],
  ["M9", 353.032, 89.400],
  ["M9", 353.032, 91.000],
  ["M9", 353.032, 92.600],
  ["M9", 353.032, 94.200],
  ["M9", 353.032, 95.800],
  ["M9", 353.032, 97.400],
  ["M9", 353.032, 99.000],
  ["M9", 39.832, 134.600],
  ["M9", 39.832, 136.200],
  ["M9", 39.832, 137.800],
  ["M9", 39.832, 139.400],
  ["M9", 39.832, 141.000],
  ["M9", 39.832, 142.600],
  ["M9", 39.832, 144.200],
  ["M9", 39.832, 145.800],
  ["M9", 39.832, 147.400],
  ["M9", 39.832, 149.000],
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
  ["M9", 50.632, 134.600],
  ["M9", 50.632, 136.200],
  ["M9", 50.632, 137.800],
  ["M9", 50.632, 139.400],
  ["M9", 50.632, 141.000],
  ["M9", 50.632, 142.600],
  ["M9", 50.632, 144.200],
  ["M9", 50.632, 145.800],
  ["M9", 50.632, 147.400],
  ["M9", 50.632, 149.000],
  ["M9", 93.832, 134.600],
  ["M9", 93.832, 136.200],
  ["M9", 93.832, 137.800],
  ["M9", 93.832, 139.400],
  ["M9", 93.832, 141.000],
  ["M9", 93.832, 142.600],
  ["M9", 93.832, 144.200],
  ["M9", 93.832, 145.800],
  ["M9", 93.832, 147.400],
  ["M9", 93.832, 149.000],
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
  ["M9", 147.832, 134.600],
  ["M9", 147.832, 136.200],
  ["M9", 147.832, 137.800],
  ["M9", 147.832, 139.400],
  ["M9", 147.832, 141.000],
  ["M9", 147.832, 142.600],
  ["M9", 147.832, 144.200],
  ["M9", 147.832, 145.800],
  ["M9", 147.832, 147.400],
  ["M9", 147.832, 149.000],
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
  ["M9", 191.032, 134.600],
  ["M9", 191.032, 136.200],
  ["M9", 191.032, 137.800],
  ["M9", 191.032, 139.400],
  ["M9", 191.032, 141.000],
  ["M9", 191.032, 142.600],
  ["M9", 191.032, 144.200],
  ["M9", 191.032, 145.800],
  ["M9", 191.032, 147.400],
  ["M9", 191.032, 149.000],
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
  ["M9", 201.832, 134.600],
  ["M9", 201.832, 136.200],
  ["M9", 201.832, 137.800],
  ["M9", 201.832, 139.400],
  ["M9", 201.832, 141.000],
  ["M9", 201.832, 142.600],
  ["M9", 201.832, 144.200],
  ["M9", 201.832, 145.800],
  ["M9", 201.832, 147.400],
  ["M9", 201.832, 149.000],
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
  ["M9", 245.032, 134.600],
  ["M9", 245.032, 136.200],
  ["M9", 245.032, 137.800],
  ["M9", 245.032, 139.400],
  ["M9", 245.032, 141.000],
  ["M9", 245.032, 142.600],
  ["M9", 245.032, 144.200],
  ["M9", 245.032, 145.800],
  ["M9", 245.032, 147.400],
  ["M9", 245.032, 149.000],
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
  ["M9", 299.032, 134.600],
  ["M9", 299.032, 136.200],
  ["M9", 299.032, 137.800],
  ["M9", 299.032, 139.400],
  ["M9", 299.032, 141.000],
  ["M9", 299.032, 142.600],
  ["M9", 299.032, 144.200],
  ["M9", 299.032, 145.800],
  ["M9", 299.032, 147.400],
  ["M9", 299.032, 149.000],
  ["M9", 342.232, 134.600],
  ["M9", 342.232, 136.200],
  ["M9", 342.232, 137.800],
  ["M9", 342.232, 139.400],
  ["M9", 342.232, 141.000],
  ["M9", 342.232, 142.600],
  ["M9", 342.232, 144.200],
  ["M9", 342.232, 145.800],
  ["M9", 342.232, 147.400],
  ["M9", 342.232, 149.000],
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
  ["M9", 353.032, 134.600],
  ["M9", 353.032, 136.200],
  ["M9", 353.032, 137.800],
  ["M9", 353.032, 139.400],
  ["M9", 353.032, 141.000],
  ["M9", 353.032, 142.600],
  ["M9", 353.032, 144.200],
  ["M9", 353.032, 145.800],
  ["M9", 353.032, 147.400],
  ["M9", 353.032, 149.000],
]
