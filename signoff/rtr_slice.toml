# Inner port slice sign-off configuration

include = "signoff/rtr_slice.limits.toml"
design = "designs/rtr_slice.json"

[files]
synth = "build/rtr_slice/1_synth.v"
odb = "build/rtr_slice/6_final.odb"
gds = "build/rtr_slice/6_final.gds"

# Supply feed points where the top's M7 straps cross the slice's M6 pins,
# in the copy placed R0, from the top's floorplan by flow/rtr_slice/feed_points.tcl
[power]
sources.VDD = [
  ["M6", 4.992, 3.280], ["M6", 12.992, 3.280], ["M6", 20.992, 3.280], ["M6", 28.992, 3.280], ["M6", 36.992, 3.280], ["M6", 44.992, 3.280], ["M6", 52.992, 3.280], ["M6", 60.992, 3.280],
  ["M6", 4.992, 5.968], ["M6", 12.992, 5.968], ["M6", 20.992, 5.968], ["M6", 28.992, 5.968], ["M6", 36.992, 5.968], ["M6", 44.992, 5.968], ["M6", 52.992, 5.968], ["M6", 60.992, 5.968],
  ["M6", 4.992, 8.656], ["M6", 12.992, 8.656], ["M6", 20.992, 8.656], ["M6", 28.992, 8.656], ["M6", 36.992, 8.656], ["M6", 44.992, 8.656], ["M6", 52.992, 8.656], ["M6", 60.992, 8.656],
  ["M6", 4.992, 11.344], ["M6", 12.992, 11.344], ["M6", 20.992, 11.344], ["M6", 28.992, 11.344], ["M6", 36.992, 11.344], ["M6", 44.992, 11.344], ["M6", 52.992, 11.344], ["M6", 60.992, 11.344],
  ["M6", 4.992, 14.032], ["M6", 12.992, 14.032], ["M6", 20.992, 14.032], ["M6", 28.992, 14.032], ["M6", 36.992, 14.032], ["M6", 44.992, 14.032], ["M6", 52.992, 14.032], ["M6", 60.992, 14.032],
  ["M6", 4.992, 16.720], ["M6", 12.992, 16.720], ["M6", 20.992, 16.720], ["M6", 28.992, 16.720], ["M6", 36.992, 16.720], ["M6", 44.992, 16.720], ["M6", 52.992, 16.720], ["M6", 60.992, 16.720],
  ["M6", 4.992, 19.408], ["M6", 12.992, 19.408], ["M6", 20.992, 19.408], ["M6", 28.992, 19.408], ["M6", 36.992, 19.408], ["M6", 44.992, 19.408], ["M6", 52.992, 19.408], ["M6", 60.992, 19.408],
  ["M6", 4.992, 22.096], ["M6", 12.992, 22.096], ["M6", 20.992, 22.096], ["M6", 28.992, 22.096], ["M6", 36.992, 22.096], ["M6", 44.992, 22.096], ["M6", 52.992, 22.096], ["M6", 60.992, 22.096],
  ["M6", 4.992, 24.784], ["M6", 12.992, 24.784], ["M6", 20.992, 24.784], ["M6", 28.992, 24.784], ["M6", 36.992, 24.784], ["M6", 44.992, 24.784], ["M6", 52.992, 24.784], ["M6", 60.992, 24.784],
  ["M6", 4.992, 27.472], ["M6", 12.992, 27.472], ["M6", 20.992, 27.472], ["M6", 28.992, 27.472], ["M6", 36.992, 27.472], ["M6", 44.992, 27.472], ["M6", 52.992, 27.472], ["M6", 60.992, 27.472],
  ["M6", 44.992, 29.200],
  ["M6", 20.992, 29.200], ["M6", 28.992, 29.200],
  ["M6", 4.992, 30.160], ["M6", 12.992, 30.160], ["M6", 20.992, 30.160], ["M6", 28.992, 30.160], ["M6", 36.992, 30.160], ["M6", 44.992, 30.160], ["M6", 52.992, 30.160], ["M6", 60.992, 30.160],
  ["M6", 44.992, 30.736],
  ["M6", 20.992, 30.736], ["M6", 28.992, 30.736],
  ["M6", 44.992, 32.272],
  ["M6", 20.992, 32.272], ["M6", 28.992, 32.272],
  ["M6", 4.992, 32.848], ["M6", 12.992, 32.848], ["M6", 20.992, 32.848], ["M6", 28.992, 32.848], ["M6", 36.992, 32.848], ["M6", 44.992, 32.848], ["M6", 52.992, 32.848], ["M6", 60.992, 32.848],
  ["M6", 44.992, 33.808],
  ["M6", 20.992, 33.808], ["M6", 28.992, 33.808],
  ["M6", 44.992, 35.344],
  ["M6", 20.992, 35.344], ["M6", 28.992, 35.344],
  ["M6", 4.992, 35.536], ["M6", 12.992, 35.536], ["M6", 20.992, 35.536], ["M6", 28.992, 35.536], ["M6", 36.992, 35.536], ["M6", 44.992, 35.536], ["M6", 52.992, 35.536], ["M6", 60.992, 35.536],
  ["M6", 44.992, 36.880],
  ["M6", 20.992, 36.880], ["M6", 28.992, 36.880],
  ["M6", 4.992, 38.224], ["M6", 12.992, 38.224], ["M6", 20.992, 38.224], ["M6", 28.992, 38.224], ["M6", 36.992, 38.224], ["M6", 44.992, 38.224], ["M6", 52.992, 38.224], ["M6", 60.992, 38.224],
  ["M6", 44.992, 38.416],
  ["M6", 20.992, 38.416], ["M6", 28.992, 38.416],
  ["M6", 44.992, 39.952],
  ["M6", 20.992, 39.952], ["M6", 28.992, 39.952],
  ["M6", 4.992, 40.912], ["M6", 12.992, 40.912], ["M6", 20.992, 40.912], ["M6", 28.992, 40.912], ["M6", 36.992, 40.912], ["M6", 44.992, 40.912], ["M6", 52.992, 40.912], ["M6", 60.992, 40.912],
  ["M6", 44.992, 41.488],
  ["M6", 20.992, 41.488], ["M6", 28.992, 41.488],
  ["M6", 44.992, 43.024],
  ["M6", 20.992, 43.024], ["M6", 28.992, 43.024],
  ["M6", 4.992, 43.600], ["M6", 12.992, 43.600], ["M6", 20.992, 43.600], ["M6", 28.992, 43.600], ["M6", 36.992, 43.600], ["M6", 44.992, 43.600], ["M6", 52.992, 43.600], ["M6", 60.992, 43.600],
  ["M6", 44.992, 44.560],
  ["M6", 20.992, 44.560], ["M6", 28.992, 44.560],
  ["M6", 44.992, 46.096],
  ["M6", 20.992, 46.096], ["M6", 28.992, 46.096],
  ["M6", 4.992, 46.288], ["M6", 12.992, 46.288], ["M6", 20.992, 46.288], ["M6", 28.992, 46.288], ["M6", 36.992, 46.288], ["M6", 44.992, 46.288], ["M6", 52.992, 46.288], ["M6", 60.992, 46.288],
  ["M6", 44.992, 47.632],
  ["M6", 20.992, 47.632], ["M6", 28.992, 47.632],
  ["M6", 4.992, 48.976], ["M6", 12.992, 48.976], ["M6", 20.992, 48.976], ["M6", 28.992, 48.976], ["M6", 36.992, 48.976], ["M6", 44.992, 48.976], ["M6", 52.992, 48.976], ["M6", 60.992, 48.976],
  ["M6", 44.992, 49.168],
  ["M6", 20.992, 49.168], ["M6", 28.992, 49.168],
  ["M6", 44.992, 50.704],
  ["M6", 20.992, 50.704], ["M6", 28.992, 50.704],
  ["M6", 4.992, 51.664], ["M6", 12.992, 51.664], ["M6", 20.992, 51.664], ["M6", 28.992, 51.664], ["M6", 36.992, 51.664], ["M6", 44.992, 51.664], ["M6", 52.992, 51.664], ["M6", 60.992, 51.664],
  ["M6", 44.992, 52.240],
  ["M6", 20.992, 52.240], ["M6", 28.992, 52.240],
  ["M6", 44.992, 53.776],
  ["M6", 20.992, 53.776], ["M6", 28.992, 53.776],
  ["M6", 4.992, 54.352], ["M6", 12.992, 54.352], ["M6", 20.992, 54.352], ["M6", 28.992, 54.352], ["M6", 36.992, 54.352], ["M6", 44.992, 54.352], ["M6", 52.992, 54.352], ["M6", 60.992, 54.352],
  ["M6", 44.992, 55.312],
  ["M6", 20.992, 55.312], ["M6", 28.992, 55.312],
  ["M6", 44.992, 56.848],
  ["M6", 20.992, 56.848], ["M6", 28.992, 56.848],
  ["M6", 4.992, 57.040], ["M6", 12.992, 57.040], ["M6", 20.992, 57.040], ["M6", 28.992, 57.040], ["M6", 36.992, 57.040], ["M6", 44.992, 57.040], ["M6", 52.992, 57.040], ["M6", 60.992, 57.040],
  ["M6", 44.992, 58.384],
  ["M6", 20.992, 58.384], ["M6", 28.992, 58.384],
  ["M6", 4.992, 59.728], ["M6", 12.992, 59.728], ["M6", 20.992, 59.728], ["M6", 28.992, 59.728], ["M6", 36.992, 59.728], ["M6", 44.992, 59.728], ["M6", 52.992, 59.728], ["M6", 60.992, 59.728],
  ["M6", 44.992, 59.920],
  ["M6", 20.992, 59.920], ["M6", 28.992, 59.920],
  ["M6", 44.992, 61.456],
  ["M6", 20.992, 61.456], ["M6", 28.992, 61.456],
  ["M6", 4.992, 62.416], ["M6", 12.992, 62.416], ["M6", 20.992, 62.416], ["M6", 28.992, 62.416], ["M6", 36.992, 62.416], ["M6", 44.992, 62.416], ["M6", 52.992, 62.416], ["M6", 60.992, 62.416],
  ["M6", 44.992, 62.992],
  ["M6", 20.992, 62.992], ["M6", 28.992, 62.992],
  ["M6", 44.992, 64.528],
  ["M6", 20.992, 64.528], ["M6", 28.992, 64.528],
  ["M6", 4.992, 65.104], ["M6", 12.992, 65.104], ["M6", 20.992, 65.104], ["M6", 28.992, 65.104], ["M6", 36.992, 65.104], ["M6", 44.992, 65.104], ["M6", 52.992, 65.104], ["M6", 60.992, 65.104],
  ["M6", 44.992, 66.064],
  ["M6", 20.992, 66.064], ["M6", 28.992, 66.064],
  ["M6", 44.992, 67.600],
  ["M6", 20.992, 67.600], ["M6", 28.992, 67.600],
  ["M6", 4.992, 67.792], ["M6", 12.992, 67.792], ["M6", 20.992, 67.792], ["M6", 28.992, 67.792], ["M6", 36.992, 67.792], ["M6", 44.992, 67.792], ["M6", 52.992, 67.792], ["M6", 60.992, 67.792],
  ["M6", 44.992, 69.136],
  ["M6", 20.992, 69.136], ["M6", 28.992, 69.136],
  ["M6", 4.992, 70.480], ["M6", 12.992, 70.480], ["M6", 20.992, 70.480], ["M6", 28.992, 70.480], ["M6", 36.992, 70.480], ["M6", 44.992, 70.480], ["M6", 52.992, 70.480], ["M6", 60.992, 70.480],
  ["M6", 44.992, 70.672],
  ["M6", 20.992, 70.672], ["M6", 28.992, 70.672],
  ["M6", 44.992, 72.208],
  ["M6", 20.992, 72.208], ["M6", 28.992, 72.208],
  ["M6", 4.992, 73.168], ["M6", 12.992, 73.168], ["M6", 20.992, 73.168], ["M6", 28.992, 73.168], ["M6", 36.992, 73.168], ["M6", 44.992, 73.168], ["M6", 52.992, 73.168], ["M6", 60.992, 73.168],
  ["M6", 44.992, 73.744],
  ["M6", 20.992, 73.744], ["M6", 28.992, 73.744],
  ["M6", 44.992, 75.280],
  ["M6", 20.992, 75.280], ["M6", 28.992, 75.280],
  ["M6", 4.992, 75.856], ["M6", 12.992, 75.856], ["M6", 20.992, 75.856], ["M6", 28.992, 75.856], ["M6", 36.992, 75.856], ["M6", 44.992, 75.856], ["M6", 52.992, 75.856], ["M6", 60.992, 75.856],
  ["M6", 44.992, 76.816],
  ["M6", 20.992, 76.816], ["M6", 28.992, 76.816],
  ["M6", 44.992, 78.352],
  ["M6", 20.992, 78.352], ["M6", 28.992, 78.352],
  ["M6", 4.992, 78.544], ["M6", 12.992, 78.544], ["M6", 20.992, 78.544], ["M6", 28.992, 78.544], ["M6", 36.992, 78.544], ["M6", 44.992, 78.544], ["M6", 52.992, 78.544], ["M6", 60.992, 78.544],
  ["M6", 44.992, 79.888],
  ["M6", 20.992, 79.888], ["M6", 28.992, 79.888],
  ["M6", 4.992, 81.232], ["M6", 12.992, 81.232], ["M6", 20.992, 81.232], ["M6", 28.992, 81.232], ["M6", 36.992, 81.232], ["M6", 44.992, 81.232], ["M6", 52.992, 81.232], ["M6", 60.992, 81.232],
  ["M6", 44.992, 81.424],
  ["M6", 20.992, 81.424], ["M6", 28.992, 81.424],
  ["M6", 44.992, 82.960],
  ["M6", 20.992, 82.960], ["M6", 28.992, 82.960],
  ["M6", 4.992, 83.920], ["M6", 12.992, 83.920], ["M6", 20.992, 83.920], ["M6", 28.992, 83.920], ["M6", 36.992, 83.920], ["M6", 44.992, 83.920], ["M6", 52.992, 83.920], ["M6", 60.992, 83.920],
  ["M6", 44.992, 84.496],
  ["M6", 20.992, 84.496], ["M6", 28.992, 84.496],
  ["M6", 44.992, 86.032],
  ["M6", 20.992, 86.032], ["M6", 28.992, 86.032],
  ["M6", 4.992, 86.608], ["M6", 12.992, 86.608], ["M6", 20.992, 86.608], ["M6", 28.992, 86.608], ["M6", 36.992, 86.608], ["M6", 44.992, 86.608], ["M6", 52.992, 86.608], ["M6", 60.992, 86.608],
  ["M6", 44.992, 87.568],
  ["M6", 20.992, 87.568], ["M6", 28.992, 87.568],
  ["M6", 44.992, 89.104],
  ["M6", 20.992, 89.104], ["M6", 28.992, 89.104],
  ["M6", 4.992, 89.296], ["M6", 12.992, 89.296], ["M6", 20.992, 89.296], ["M6", 28.992, 89.296], ["M6", 36.992, 89.296], ["M6", 44.992, 89.296], ["M6", 52.992, 89.296], ["M6", 60.992, 89.296],
  ["M6", 44.992, 90.640],
  ["M6", 20.992, 90.640], ["M6", 28.992, 90.640],
  ["M6", 4.992, 91.984], ["M6", 12.992, 91.984], ["M6", 20.992, 91.984], ["M6", 28.992, 91.984], ["M6", 36.992, 91.984], ["M6", 44.992, 91.984], ["M6", 52.992, 91.984], ["M6", 60.992, 91.984],
  ["M6", 44.992, 92.176],
  ["M6", 20.992, 92.176], ["M6", 28.992, 92.176],
  ["M6", 44.992, 93.712],
  ["M6", 20.992, 93.712], ["M6", 28.992, 93.712],
  ["M6", 4.992, 94.672], ["M6", 12.992, 94.672], ["M6", 20.992, 94.672], ["M6", 28.992, 94.672], ["M6", 36.992, 94.672], ["M6", 44.992, 94.672], ["M6", 52.992, 94.672], ["M6", 60.992, 94.672],
  ["M6", 44.992, 95.248],
  ["M6", 20.992, 95.248], ["M6", 28.992, 95.248],
  ["M6", 4.992, 97.360], ["M6", 12.992, 97.360], ["M6", 20.992, 97.360], ["M6", 28.992, 97.360], ["M6", 36.992, 97.360], ["M6", 44.992, 97.360], ["M6", 52.992, 97.360], ["M6", 60.992, 97.360],
  ["M6", 4.992, 100.048], ["M6", 12.992, 100.048], ["M6", 20.992, 100.048], ["M6", 28.992, 100.048], ["M6", 36.992, 100.048], ["M6", 44.992, 100.048], ["M6", 52.992, 100.048], ["M6", 60.992, 100.048],
  ["M6", 4.992, 102.736], ["M6", 12.992, 102.736], ["M6", 20.992, 102.736], ["M6", 28.992, 102.736], ["M6", 36.992, 102.736], ["M6", 44.992, 102.736], ["M6", 52.992, 102.736], ["M6", 60.992, 102.736],
  ["M6", 4.992, 105.424], ["M6", 12.992, 105.424], ["M6", 20.992, 105.424], ["M6", 28.992, 105.424], ["M6", 36.992, 105.424], ["M6", 44.992, 105.424], ["M6", 52.992, 105.424], ["M6", 60.992, 105.424],
  ["M6", 4.992, 108.112], ["M6", 12.992, 108.112], ["M6", 20.992, 108.112], ["M6", 28.992, 108.112], ["M6", 36.992, 108.112], ["M6", 44.992, 108.112], ["M6", 52.992, 108.112], ["M6", 60.992, 108.112],
  ["M6", 4.992, 110.800], ["M6", 12.992, 110.800], ["M6", 20.992, 110.800], ["M6", 28.992, 110.800], ["M6", 36.992, 110.800], ["M6", 44.992, 110.800], ["M6", 52.992, 110.800], ["M6", 60.992, 110.800],
  ["M6", 4.992, 113.488], ["M6", 12.992, 113.488], ["M6", 20.992, 113.488], ["M6", 28.992, 113.488], ["M6", 36.992, 113.488], ["M6", 44.992, 113.488], ["M6", 52.992, 113.488], ["M6", 60.992, 113.488],
  ["M6", 4.992, 116.176], ["M6", 12.992, 116.176], ["M6", 20.992, 116.176], ["M6", 28.992, 116.176], ["M6", 36.992, 116.176], ["M6", 44.992, 116.176], ["M6", 52.992, 116.176], ["M6", 60.992, 116.176],
  ["M6", 4.992, 118.864], ["M6", 12.992, 118.864], ["M6", 20.992, 118.864], ["M6", 28.992, 118.864], ["M6", 36.992, 118.864], ["M6", 44.992, 118.864], ["M6", 52.992, 118.864], ["M6", 60.992, 118.864],
  ["M6", 4.992, 121.552], ["M6", 12.992, 121.552], ["M6", 20.992, 121.552], ["M6", 28.992, 121.552], ["M6", 36.992, 121.552], ["M6", 44.992, 121.552], ["M6", 52.992, 121.552], ["M6", 60.992, 121.552],
  ["M6", 4.992, 124.240], ["M6", 12.992, 124.240], ["M6", 20.992, 124.240], ["M6", 28.992, 124.240], ["M6", 36.992, 124.240], ["M6", 44.992, 124.240], ["M6", 52.992, 124.240], ["M6", 60.992, 124.240],
]
sources.VSS = [
  ["M6", 0.992, 0.656], ["M6", 8.992, 0.656], ["M6", 16.992, 0.656], ["M6", 24.992, 0.656], ["M6", 32.992, 0.656], ["M6", 40.992, 0.656], ["M6", 48.992, 0.656], ["M6", 56.992, 0.656], ["M6", 64.992, 0.656],
  ["M6", 0.992, 3.344], ["M6", 8.992, 3.344], ["M6", 16.992, 3.344], ["M6", 24.992, 3.344], ["M6", 32.992, 3.344], ["M6", 40.992, 3.344], ["M6", 48.992, 3.344], ["M6", 56.992, 3.344], ["M6", 64.992, 3.344],
  ["M6", 0.992, 6.032], ["M6", 8.992, 6.032], ["M6", 16.992, 6.032], ["M6", 24.992, 6.032], ["M6", 32.992, 6.032], ["M6", 40.992, 6.032], ["M6", 48.992, 6.032], ["M6", 56.992, 6.032], ["M6", 64.992, 6.032],
  ["M6", 0.992, 8.720], ["M6", 8.992, 8.720], ["M6", 16.992, 8.720], ["M6", 24.992, 8.720], ["M6", 32.992, 8.720], ["M6", 40.992, 8.720], ["M6", 48.992, 8.720], ["M6", 56.992, 8.720], ["M6", 64.992, 8.720],
  ["M6", 0.992, 11.408], ["M6", 8.992, 11.408], ["M6", 16.992, 11.408], ["M6", 24.992, 11.408], ["M6", 32.992, 11.408], ["M6", 40.992, 11.408], ["M6", 48.992, 11.408], ["M6", 56.992, 11.408], ["M6", 64.992, 11.408],
  ["M6", 0.992, 14.096], ["M6", 8.992, 14.096], ["M6", 16.992, 14.096], ["M6", 24.992, 14.096], ["M6", 32.992, 14.096], ["M6", 40.992, 14.096], ["M6", 48.992, 14.096], ["M6", 56.992, 14.096], ["M6", 64.992, 14.096],
  ["M6", 0.992, 16.784], ["M6", 8.992, 16.784], ["M6", 16.992, 16.784], ["M6", 24.992, 16.784], ["M6", 32.992, 16.784], ["M6", 40.992, 16.784], ["M6", 48.992, 16.784], ["M6", 56.992, 16.784], ["M6", 64.992, 16.784],
  ["M6", 0.992, 19.472], ["M6", 8.992, 19.472], ["M6", 16.992, 19.472], ["M6", 24.992, 19.472], ["M6", 32.992, 19.472], ["M6", 40.992, 19.472], ["M6", 48.992, 19.472], ["M6", 56.992, 19.472], ["M6", 64.992, 19.472],
  ["M6", 0.992, 22.160], ["M6", 8.992, 22.160], ["M6", 16.992, 22.160], ["M6", 24.992, 22.160], ["M6", 32.992, 22.160], ["M6", 40.992, 22.160], ["M6", 48.992, 22.160], ["M6", 56.992, 22.160], ["M6", 64.992, 22.160],
  ["M6", 0.992, 24.848], ["M6", 8.992, 24.848], ["M6", 16.992, 24.848], ["M6", 24.992, 24.848], ["M6", 32.992, 24.848], ["M6", 40.992, 24.848], ["M6", 48.992, 24.848], ["M6", 56.992, 24.848], ["M6", 64.992, 24.848],
  ["M6", 0.992, 27.536], ["M6", 8.992, 27.536], ["M6", 16.992, 27.536], ["M6", 24.992, 27.536], ["M6", 32.992, 27.536], ["M6", 40.992, 27.536], ["M6", 48.992, 27.536], ["M6", 56.992, 27.536], ["M6", 64.992, 27.536],
  ["M6", 40.992, 28.496], ["M6", 48.992, 28.496],
  ["M6", 24.992, 28.496],
  ["M6", 40.992, 30.032], ["M6", 48.992, 30.032],
  ["M6", 24.992, 30.032],
  ["M6", 0.992, 30.224], ["M6", 8.992, 30.224], ["M6", 16.992, 30.224], ["M6", 24.992, 30.224], ["M6", 32.992, 30.224], ["M6", 40.992, 30.224], ["M6", 48.992, 30.224], ["M6", 56.992, 30.224], ["M6", 64.992, 30.224],
  ["M6", 40.992, 31.568], ["M6", 48.992, 31.568],
  ["M6", 24.992, 31.568],
  ["M6", 0.992, 32.912], ["M6", 8.992, 32.912], ["M6", 16.992, 32.912], ["M6", 24.992, 32.912], ["M6", 32.992, 32.912], ["M6", 40.992, 32.912], ["M6", 48.992, 32.912], ["M6", 56.992, 32.912], ["M6", 64.992, 32.912],
  ["M6", 40.992, 33.104], ["M6", 48.992, 33.104],
  ["M6", 24.992, 33.104],
  ["M6", 40.992, 34.640], ["M6", 48.992, 34.640],
  ["M6", 24.992, 34.640],
  ["M6", 0.992, 35.600], ["M6", 8.992, 35.600], ["M6", 16.992, 35.600], ["M6", 24.992, 35.600], ["M6", 32.992, 35.600], ["M6", 40.992, 35.600], ["M6", 48.992, 35.600], ["M6", 56.992, 35.600], ["M6", 64.992, 35.600],
  ["M6", 40.992, 36.176], ["M6", 48.992, 36.176],
  ["M6", 24.992, 36.176],
  ["M6", 40.992, 37.712], ["M6", 48.992, 37.712],
  ["M6", 24.992, 37.712],
  ["M6", 0.992, 38.288], ["M6", 8.992, 38.288], ["M6", 16.992, 38.288], ["M6", 24.992, 38.288], ["M6", 32.992, 38.288], ["M6", 40.992, 38.288], ["M6", 48.992, 38.288], ["M6", 56.992, 38.288], ["M6", 64.992, 38.288],
  ["M6", 40.992, 39.248], ["M6", 48.992, 39.248],
  ["M6", 24.992, 39.248],
  ["M6", 40.992, 40.784], ["M6", 48.992, 40.784],
  ["M6", 24.992, 40.784],
  ["M6", 0.992, 40.976], ["M6", 8.992, 40.976], ["M6", 16.992, 40.976], ["M6", 24.992, 40.976], ["M6", 32.992, 40.976], ["M6", 40.992, 40.976], ["M6", 48.992, 40.976], ["M6", 56.992, 40.976], ["M6", 64.992, 40.976],
  ["M6", 40.992, 42.320], ["M6", 48.992, 42.320],
  ["M6", 24.992, 42.320],
  ["M6", 0.992, 43.664], ["M6", 8.992, 43.664], ["M6", 16.992, 43.664], ["M6", 24.992, 43.664], ["M6", 32.992, 43.664], ["M6", 40.992, 43.664], ["M6", 48.992, 43.664], ["M6", 56.992, 43.664], ["M6", 64.992, 43.664],
  ["M6", 40.992, 43.856], ["M6", 48.992, 43.856],
  ["M6", 24.992, 43.856],
  ["M6", 40.992, 45.392], ["M6", 48.992, 45.392],
  ["M6", 24.992, 45.392],
  ["M6", 0.992, 46.352], ["M6", 8.992, 46.352], ["M6", 16.992, 46.352], ["M6", 24.992, 46.352], ["M6", 32.992, 46.352], ["M6", 40.992, 46.352], ["M6", 48.992, 46.352], ["M6", 56.992, 46.352], ["M6", 64.992, 46.352],
  ["M6", 40.992, 46.928], ["M6", 48.992, 46.928],
  ["M6", 24.992, 46.928],
  ["M6", 40.992, 48.464], ["M6", 48.992, 48.464],
  ["M6", 24.992, 48.464],
  ["M6", 0.992, 49.040], ["M6", 8.992, 49.040], ["M6", 16.992, 49.040], ["M6", 24.992, 49.040], ["M6", 32.992, 49.040], ["M6", 40.992, 49.040], ["M6", 48.992, 49.040], ["M6", 56.992, 49.040], ["M6", 64.992, 49.040],
  ["M6", 40.992, 50.000], ["M6", 48.992, 50.000],
  ["M6", 24.992, 50.000],
  ["M6", 40.992, 51.536], ["M6", 48.992, 51.536],
  ["M6", 24.992, 51.536],
  ["M6", 0.992, 51.728], ["M6", 8.992, 51.728], ["M6", 16.992, 51.728], ["M6", 24.992, 51.728], ["M6", 32.992, 51.728], ["M6", 40.992, 51.728], ["M6", 48.992, 51.728], ["M6", 56.992, 51.728], ["M6", 64.992, 51.728],
  ["M6", 40.992, 53.072], ["M6", 48.992, 53.072],
  ["M6", 24.992, 53.072],
  ["M6", 0.992, 54.416], ["M6", 8.992, 54.416], ["M6", 16.992, 54.416], ["M6", 24.992, 54.416], ["M6", 32.992, 54.416], ["M6", 40.992, 54.416], ["M6", 48.992, 54.416], ["M6", 56.992, 54.416], ["M6", 64.992, 54.416],
  ["M6", 40.992, 54.608], ["M6", 48.992, 54.608],
  ["M6", 24.992, 54.608],
  ["M6", 40.992, 56.144], ["M6", 48.992, 56.144],
  ["M6", 24.992, 56.144],
  ["M6", 0.992, 57.104], ["M6", 8.992, 57.104], ["M6", 16.992, 57.104], ["M6", 24.992, 57.104], ["M6", 32.992, 57.104], ["M6", 40.992, 57.104], ["M6", 48.992, 57.104], ["M6", 56.992, 57.104], ["M6", 64.992, 57.104],
  ["M6", 40.992, 57.680], ["M6", 48.992, 57.680],
  ["M6", 24.992, 57.680],
  ["M6", 40.992, 59.216], ["M6", 48.992, 59.216],
  ["M6", 24.992, 59.216],
  ["M6", 0.992, 59.792], ["M6", 8.992, 59.792], ["M6", 16.992, 59.792], ["M6", 24.992, 59.792], ["M6", 32.992, 59.792], ["M6", 40.992, 59.792], ["M6", 48.992, 59.792], ["M6", 56.992, 59.792], ["M6", 64.992, 59.792],
  ["M6", 40.992, 60.752], ["M6", 48.992, 60.752],
  ["M6", 24.992, 60.752],
  ["M6", 0.992, 62.480], ["M6", 8.992, 62.480], ["M6", 16.992, 62.480], ["M6", 24.992, 62.480], ["M6", 32.992, 62.480], ["M6", 40.992, 62.480], ["M6", 48.992, 62.480], ["M6", 56.992, 62.480], ["M6", 64.992, 62.480],
  ["M6", 40.992, 63.824], ["M6", 48.992, 63.824],
  ["M6", 24.992, 63.824],
  ["M6", 0.992, 65.168], ["M6", 8.992, 65.168], ["M6", 16.992, 65.168], ["M6", 24.992, 65.168], ["M6", 32.992, 65.168], ["M6", 40.992, 65.168], ["M6", 48.992, 65.168], ["M6", 56.992, 65.168], ["M6", 64.992, 65.168],
  ["M6", 40.992, 65.360], ["M6", 48.992, 65.360],
  ["M6", 24.992, 65.360],
  ["M6", 40.992, 66.896], ["M6", 48.992, 66.896],
  ["M6", 24.992, 66.896],
  ["M6", 0.992, 67.856], ["M6", 8.992, 67.856], ["M6", 16.992, 67.856], ["M6", 24.992, 67.856], ["M6", 32.992, 67.856], ["M6", 40.992, 67.856], ["M6", 48.992, 67.856], ["M6", 56.992, 67.856], ["M6", 64.992, 67.856],
  ["M6", 40.992, 68.432], ["M6", 48.992, 68.432],
  ["M6", 24.992, 68.432],
  ["M6", 40.992, 69.968], ["M6", 48.992, 69.968],
  ["M6", 24.992, 69.968],
  ["M6", 0.992, 70.544], ["M6", 8.992, 70.544], ["M6", 16.992, 70.544], ["M6", 24.992, 70.544], ["M6", 32.992, 70.544], ["M6", 40.992, 70.544], ["M6", 48.992, 70.544], ["M6", 56.992, 70.544], ["M6", 64.992, 70.544],
  ["M6", 40.992, 71.504], ["M6", 48.992, 71.504],
  ["M6", 24.992, 71.504],
  ["M6", 40.992, 73.040], ["M6", 48.992, 73.040],
  ["M6", 24.992, 73.040],
  ["M6", 0.992, 73.232], ["M6", 8.992, 73.232], ["M6", 16.992, 73.232], ["M6", 24.992, 73.232], ["M6", 32.992, 73.232], ["M6", 40.992, 73.232], ["M6", 48.992, 73.232], ["M6", 56.992, 73.232], ["M6", 64.992, 73.232],
  ["M6", 40.992, 74.576], ["M6", 48.992, 74.576],
  ["M6", 24.992, 74.576],
  ["M6", 0.992, 75.920], ["M6", 8.992, 75.920], ["M6", 16.992, 75.920], ["M6", 24.992, 75.920], ["M6", 32.992, 75.920], ["M6", 40.992, 75.920], ["M6", 48.992, 75.920], ["M6", 56.992, 75.920], ["M6", 64.992, 75.920],
  ["M6", 40.992, 76.112], ["M6", 48.992, 76.112],
  ["M6", 24.992, 76.112],
  ["M6", 40.992, 77.648], ["M6", 48.992, 77.648],
  ["M6", 24.992, 77.648],
  ["M6", 0.992, 78.608], ["M6", 8.992, 78.608], ["M6", 16.992, 78.608], ["M6", 24.992, 78.608], ["M6", 32.992, 78.608], ["M6", 40.992, 78.608], ["M6", 48.992, 78.608], ["M6", 56.992, 78.608], ["M6", 64.992, 78.608],
  ["M6", 40.992, 79.184], ["M6", 48.992, 79.184],
  ["M6", 24.992, 79.184],
  ["M6", 40.992, 80.720], ["M6", 48.992, 80.720],
  ["M6", 24.992, 80.720],
  ["M6", 0.992, 81.296], ["M6", 8.992, 81.296], ["M6", 16.992, 81.296], ["M6", 24.992, 81.296], ["M6", 32.992, 81.296], ["M6", 40.992, 81.296], ["M6", 48.992, 81.296], ["M6", 56.992, 81.296], ["M6", 64.992, 81.296],
  ["M6", 40.992, 82.256], ["M6", 48.992, 82.256],
  ["M6", 24.992, 82.256],
  ["M6", 40.992, 83.792], ["M6", 48.992, 83.792],
  ["M6", 24.992, 83.792],
  ["M6", 0.992, 83.984], ["M6", 8.992, 83.984], ["M6", 16.992, 83.984], ["M6", 24.992, 83.984], ["M6", 32.992, 83.984], ["M6", 40.992, 83.984], ["M6", 48.992, 83.984], ["M6", 56.992, 83.984], ["M6", 64.992, 83.984],
  ["M6", 40.992, 85.328], ["M6", 48.992, 85.328],
  ["M6", 24.992, 85.328],
  ["M6", 0.992, 86.672], ["M6", 8.992, 86.672], ["M6", 16.992, 86.672], ["M6", 24.992, 86.672], ["M6", 32.992, 86.672], ["M6", 40.992, 86.672], ["M6", 48.992, 86.672], ["M6", 56.992, 86.672], ["M6", 64.992, 86.672],
  ["M6", 40.992, 86.864], ["M6", 48.992, 86.864],
  ["M6", 24.992, 86.864],
  ["M6", 40.992, 88.400], ["M6", 48.992, 88.400],
  ["M6", 24.992, 88.400],
  ["M6", 0.992, 89.360], ["M6", 8.992, 89.360], ["M6", 16.992, 89.360], ["M6", 24.992, 89.360], ["M6", 32.992, 89.360], ["M6", 40.992, 89.360], ["M6", 48.992, 89.360], ["M6", 56.992, 89.360], ["M6", 64.992, 89.360],
  ["M6", 40.992, 89.936], ["M6", 48.992, 89.936],
  ["M6", 24.992, 89.936],
  ["M6", 40.992, 91.472], ["M6", 48.992, 91.472],
  ["M6", 24.992, 91.472],
  ["M6", 0.992, 92.048], ["M6", 8.992, 92.048], ["M6", 16.992, 92.048], ["M6", 24.992, 92.048], ["M6", 32.992, 92.048], ["M6", 40.992, 92.048], ["M6", 48.992, 92.048], ["M6", 56.992, 92.048], ["M6", 64.992, 92.048],
  ["M6", 40.992, 93.008], ["M6", 48.992, 93.008],
  ["M6", 24.992, 93.008],
  ["M6", 40.992, 94.544], ["M6", 48.992, 94.544],
  ["M6", 24.992, 94.544],
  ["M6", 0.992, 94.736], ["M6", 8.992, 94.736], ["M6", 16.992, 94.736], ["M6", 24.992, 94.736], ["M6", 32.992, 94.736], ["M6", 40.992, 94.736], ["M6", 48.992, 94.736], ["M6", 56.992, 94.736], ["M6", 64.992, 94.736],
  ["M6", 40.992, 96.080], ["M6", 48.992, 96.080],
  ["M6", 24.992, 96.080],
  ["M6", 0.992, 97.424], ["M6", 8.992, 97.424], ["M6", 16.992, 97.424], ["M6", 24.992, 97.424], ["M6", 32.992, 97.424], ["M6", 40.992, 97.424], ["M6", 48.992, 97.424], ["M6", 56.992, 97.424], ["M6", 64.992, 97.424],
  ["M6", 0.992, 100.112], ["M6", 8.992, 100.112], ["M6", 16.992, 100.112], ["M6", 24.992, 100.112], ["M6", 32.992, 100.112], ["M6", 40.992, 100.112], ["M6", 48.992, 100.112], ["M6", 56.992, 100.112], ["M6", 64.992, 100.112],
  ["M6", 0.992, 102.800], ["M6", 8.992, 102.800], ["M6", 16.992, 102.800], ["M6", 24.992, 102.800], ["M6", 32.992, 102.800], ["M6", 40.992, 102.800], ["M6", 48.992, 102.800], ["M6", 56.992, 102.800], ["M6", 64.992, 102.800],
  ["M6", 0.992, 105.488], ["M6", 8.992, 105.488], ["M6", 16.992, 105.488], ["M6", 24.992, 105.488], ["M6", 32.992, 105.488], ["M6", 40.992, 105.488], ["M6", 48.992, 105.488], ["M6", 56.992, 105.488], ["M6", 64.992, 105.488],
  ["M6", 0.992, 108.176], ["M6", 8.992, 108.176], ["M6", 16.992, 108.176], ["M6", 24.992, 108.176], ["M6", 32.992, 108.176], ["M6", 40.992, 108.176], ["M6", 48.992, 108.176], ["M6", 56.992, 108.176], ["M6", 64.992, 108.176],
  ["M6", 0.992, 110.864], ["M6", 8.992, 110.864], ["M6", 16.992, 110.864], ["M6", 24.992, 110.864], ["M6", 32.992, 110.864], ["M6", 40.992, 110.864], ["M6", 48.992, 110.864], ["M6", 56.992, 110.864], ["M6", 64.992, 110.864],
  ["M6", 0.992, 113.552], ["M6", 8.992, 113.552], ["M6", 16.992, 113.552], ["M6", 24.992, 113.552], ["M6", 32.992, 113.552], ["M6", 40.992, 113.552], ["M6", 48.992, 113.552], ["M6", 56.992, 113.552], ["M6", 64.992, 113.552],
  ["M6", 0.992, 116.240], ["M6", 8.992, 116.240], ["M6", 16.992, 116.240], ["M6", 24.992, 116.240], ["M6", 32.992, 116.240], ["M6", 40.992, 116.240], ["M6", 48.992, 116.240], ["M6", 56.992, 116.240], ["M6", 64.992, 116.240],
  ["M6", 0.992, 118.928], ["M6", 8.992, 118.928], ["M6", 16.992, 118.928], ["M6", 24.992, 118.928], ["M6", 32.992, 118.928], ["M6", 40.992, 118.928], ["M6", 48.992, 118.928], ["M6", 56.992, 118.928], ["M6", 64.992, 118.928],
  ["M6", 0.992, 121.616], ["M6", 8.992, 121.616], ["M6", 16.992, 121.616], ["M6", 24.992, 121.616], ["M6", 32.992, 121.616], ["M6", 40.992, 121.616], ["M6", 48.992, 121.616], ["M6", 56.992, 121.616], ["M6", 64.992, 121.616],
  ["M6", 0.992, 124.304], ["M6", 8.992, 124.304], ["M6", 16.992, 124.304], ["M6", 24.992, 124.304], ["M6", 32.992, 124.304], ["M6", 40.992, 124.304], ["M6", 48.992, 124.304], ["M6", 56.992, 124.304], ["M6", 64.992, 124.304],
]

[[mode]]
name = "func"
sdc = ["constraints/rtr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Reserved bits of the configuration words
[[allow]]
what = "constant_output"
names = ["cfg_rd_data[6]", "cfg_rd_data[7]", "cfg_rd_data[10]", "cfg_rd_data[11]", "cfg_rd_data[14]",
  "cfg_rd_data[15]", "cfg_rd_data[19]", "cfg_rd_data[20]", "cfg_rd_data[21]", "cfg_rd_data[22]",
  "cfg_rd_data[23]", "cfg_rd_data[24]", "cfg_rd_data[25]", "cfg_rd_data[26]", "cfg_rd_data[27]",
  "cfg_rd_data[28]", "cfg_rd_data[29]", "cfg_rd_data[30]", "cfg_rd_data[31]"]
reason = "no field of the COORD, REGION or ROUTE word sits at these bits, so they read as 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[14]", "cfg_wdata[15]",
  "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
  "cfg_wdata[31]"]
reason = "no field of the COORD, REGION or ROUTE word sits at these bits, so writes to them are dropped"

# Header bits that the link output always sends low
[[allow]]
what = "constant_output"
names = ["link_out_flit[1]", "link_out_flit[31]"]
reason = "an inner link sends only NULL and DATA flits, so the high type bit is 0, and header bit 31 is reserved and sent as 0"

# Crossbar flit bits that the link output regenerates
[[allow]]
what = "unread_input"
names = ["xbar_out_flit[0]", "xbar_out_flit[1]", "xbar_out_flit[5]", "xbar_out_flit[6]", "xbar_out_flit[7]",
  "xbar_out_flit[8]", "xbar_out_flit[9]", "xbar_out_flit[10]", "xbar_out_flit[11]", "xbar_out_flit[12]",
  "xbar_out_flit[13]", "xbar_out_flit[14]", "xbar_out_flit[15]", "xbar_out_flit[31]", "xbar_out_flit[224]",
  "xbar_out_flit[225]", "xbar_out_flit[226]", "xbar_out_flit[227]", "xbar_out_flit[228]", "xbar_out_flit[229]",
  "xbar_out_flit[230]", "xbar_out_flit[231]", "xbar_out_flit[232]", "xbar_out_flit[233]", "xbar_out_flit[234]",
  "xbar_out_flit[235]", "xbar_out_flit[236]", "xbar_out_flit[237]", "xbar_out_flit[238]", "xbar_out_flit[239]",
  "xbar_out_flit[240]", "xbar_out_flit[241]", "xbar_out_flit[242]", "xbar_out_flit[243]", "xbar_out_flit[244]",
  "xbar_out_flit[245]", "xbar_out_flit[246]", "xbar_out_flit[247]", "xbar_out_flit[248]", "xbar_out_flit[249]",
  "xbar_out_flit[250]", "xbar_out_flit[251]", "xbar_out_flit[252]", "xbar_out_flit[253]", "xbar_out_flit[254]",
  "xbar_out_flit[255]"]
reason = "the link output rebuilds the type, credit, ready and ack fields, the SECDED bits and the CRC, and header bit 31 is reserved and ignored"

# Port drive and load, as the top's port buffers and slice wiring give them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Slice budgets derived from the top and its four placements
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_req_valid"
modes = ["func"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_req_port*"
modes = ["func"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_req_vc*"
modes = ["func"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_grant"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "xbar_req_flit*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_out_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_credit_ok*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_down*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_cr_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "xbar_link_up"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The rest of the router, simulated around the slice in the top bench
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rtr_phy"
lef = "views/rtr_phy.lef"
lib = { slow = "views/rtr_phy_ss.lib", typical = "views/rtr_phy_tt.lib", fast = "views/rtr_phy_ff.lib" }
model = ["macros/rtr_phy.sv"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift: functional ports keep the largest functional budgets
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.682]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "port_id*"
modes = ["shift"]
input_ns = [0.0, 0.610]

# Coverage exclusions: code that no input can reach
[[coverage.exclude]]
module = "input_buffer"
text = ["end else if (queued_slots == 2'd0) begin"]
reason = "the slot queue empties only when all 128 slots are taken, but the admission rule stops at 120 flits, because VCs 4 and 5 are discarded at an inner input and never stored"

[[coverage.exclude]]
module = "route_config"
text = ["end else if (table_hit) begin"]
reason = "the top drives cfg_addr only with COORD, REGION or a table entry below TABLE_ENTRIES, since APB rejects every other address, so a read always hits one of the three"
