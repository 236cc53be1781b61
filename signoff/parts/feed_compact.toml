# Supply feed points of the compact outline

[power]
# Feed points: M7 straps under the top's M8 straps, each net every 21.6 um from y = 7.56 um (VSS half a pitch above VDD), written by scripts/feed_points.py
sources.VDD = [
  ["M7", 5.248, 7.560], ["M7", 5.248, 29.160], ["M7", 5.248, 50.760], ["M7", 5.248, 72.360],
  ["M7", 5.248, 93.960], ["M7", 5.248, 115.560], ["M7", 16.048, 7.560], ["M7", 16.048, 29.160],
  ["M7", 16.048, 50.760], ["M7", 16.048, 72.360], ["M7", 16.048, 93.960], ["M7", 16.048, 115.560],
  ["M7", 26.848, 7.560], ["M7", 26.848, 29.160], ["M7", 26.848, 50.760], ["M7", 26.848, 72.360],
  ["M7", 26.848, 93.960], ["M7", 26.848, 115.560], ["M7", 37.648, 7.560], ["M7", 37.648, 29.160],
  ["M7", 37.648, 50.760], ["M7", 37.648, 72.360], ["M7", 37.648, 93.960], ["M7", 37.648, 115.560],
  ["M7", 48.448, 7.560], ["M7", 48.448, 29.160], ["M7", 48.448, 50.760], ["M7", 48.448, 72.360],
  ["M7", 48.448, 93.960], ["M7", 48.448, 115.560], ["M7", 59.248, 7.560], ["M7", 59.248, 29.160],
  ["M7", 59.248, 50.760], ["M7", 59.248, 72.360], ["M7", 59.248, 93.960], ["M7", 59.248, 115.560],
  ["M7", 70.048, 7.560], ["M7", 70.048, 29.160], ["M7", 70.048, 50.760], ["M7", 70.048, 72.360],
  ["M7", 70.048, 93.960], ["M7", 70.048, 115.560], ["M7", 80.848, 7.560], ["M7", 80.848, 29.160],
  ["M7", 80.848, 50.760], ["M7", 80.848, 72.360], ["M7", 80.848, 93.960], ["M7", 80.848, 115.560],
  ["M7", 91.648, 7.560], ["M7", 91.648, 29.160], ["M7", 91.648, 50.760], ["M7", 91.648, 72.360],
  ["M7", 91.648, 93.960], ["M7", 91.648, 115.560], ["M7", 102.448, 7.560], ["M7", 102.448, 29.160],
  ["M7", 102.448, 50.760], ["M7", 102.448, 72.360], ["M7", 102.448, 93.960], ["M7", 102.448, 115.560],
  ["M7", 113.248, 7.560], ["M7", 113.248, 29.160], ["M7", 113.248, 50.760], ["M7", 113.248, 72.360],
  ["M7", 113.248, 93.960], ["M7", 113.248, 115.560], ["M7", 124.048, 7.560], ["M7", 124.048, 29.160],
  ["M7", 124.048, 50.760], ["M7", 124.048, 72.360], ["M7", 124.048, 93.960], ["M7", 124.048, 115.560],
  ["M7", 134.848, 7.560], ["M7", 134.848, 29.160], ["M7", 134.848, 50.760], ["M7", 134.848, 72.360],
  ["M7", 134.848, 93.960], ["M7", 134.848, 115.560], ["M7", 145.648, 7.560], ["M7", 145.648, 29.160],
  ["M7", 145.648, 50.760], ["M7", 145.648, 72.360], ["M7", 145.648, 93.960], ["M7", 145.648, 115.560],
  ["M7", 156.448, 7.560], ["M7", 156.448, 29.160], ["M7", 156.448, 50.760], ["M7", 156.448, 72.360],
  ["M7", 156.448, 93.960], ["M7", 156.448, 115.560], ["M7", 167.248, 7.560], ["M7", 167.248, 29.160],
  ["M7", 167.248, 50.760], ["M7", 167.248, 72.360], ["M7", 167.248, 93.960], ["M7", 167.248, 115.560],
  ["M7", 178.048, 7.560], ["M7", 178.048, 29.160], ["M7", 178.048, 50.760], ["M7", 178.048, 72.360],
  ["M7", 178.048, 93.960], ["M7", 178.048, 115.560],
]
sources.VSS = [
  ["M7", 4.160, 18.360], ["M7", 4.160, 39.960], ["M7", 4.160, 61.560], ["M7", 4.160, 83.160],
  ["M7", 4.160, 104.760], ["M7", 14.960, 18.360], ["M7", 14.960, 39.960], ["M7", 14.960, 61.560],
  ["M7", 14.960, 83.160], ["M7", 14.960, 104.760], ["M7", 25.760, 18.360], ["M7", 25.760, 39.960],
  ["M7", 25.760, 61.560], ["M7", 25.760, 83.160], ["M7", 25.760, 104.760], ["M7", 36.560, 18.360],
  ["M7", 36.560, 39.960], ["M7", 36.560, 61.560], ["M7", 36.560, 83.160], ["M7", 36.560, 104.760],
  ["M7", 47.360, 18.360], ["M7", 47.360, 39.960], ["M7", 47.360, 61.560], ["M7", 47.360, 83.160],
  ["M7", 47.360, 104.760], ["M7", 58.160, 18.360], ["M7", 58.160, 39.960], ["M7", 58.160, 61.560],
  ["M7", 58.160, 83.160], ["M7", 58.160, 104.760], ["M7", 68.960, 18.360], ["M7", 68.960, 39.960],
  ["M7", 68.960, 61.560], ["M7", 68.960, 83.160], ["M7", 68.960, 104.760], ["M7", 79.760, 18.360],
  ["M7", 79.760, 39.960], ["M7", 79.760, 61.560], ["M7", 79.760, 83.160], ["M7", 79.760, 104.760],
  ["M7", 90.560, 18.360], ["M7", 90.560, 39.960], ["M7", 90.560, 61.560], ["M7", 90.560, 83.160],
  ["M7", 90.560, 104.760], ["M7", 101.360, 18.360], ["M7", 101.360, 39.960], ["M7", 101.360, 61.560],
  ["M7", 101.360, 83.160], ["M7", 101.360, 104.760], ["M7", 112.160, 18.360], ["M7", 112.160, 39.960],
  ["M7", 112.160, 61.560], ["M7", 112.160, 83.160], ["M7", 112.160, 104.760], ["M7", 122.960, 18.360],
  ["M7", 122.960, 39.960], ["M7", 122.960, 61.560], ["M7", 122.960, 83.160], ["M7", 122.960, 104.760],
  ["M7", 133.760, 18.360], ["M7", 133.760, 39.960], ["M7", 133.760, 61.560], ["M7", 133.760, 83.160],
  ["M7", 133.760, 104.760], ["M7", 144.560, 18.360], ["M7", 144.560, 39.960], ["M7", 144.560, 61.560],
  ["M7", 144.560, 83.160], ["M7", 144.560, 104.760], ["M7", 155.360, 18.360], ["M7", 155.360, 39.960],
  ["M7", 155.360, 61.560], ["M7", 155.360, 83.160], ["M7", 155.360, 104.760], ["M7", 166.160, 18.360],
  ["M7", 166.160, 39.960], ["M7", 166.160, 61.560], ["M7", 166.160, 83.160], ["M7", 166.160, 104.760],
  ["M7", 176.960, 18.360], ["M7", 176.960, 39.960], ["M7", 176.960, 61.560], ["M7", 176.960, 83.160],
  ["M7", 176.960, 104.760],
]
