# Bump points on the top's M9 straps, written by flow/scripts/bumps.tcl
# at detailed routing and copied here by make power-sources
[power]
sources.VDD = [
  ["M9", 13.080, 11.821],
  ["M9", 13.080, 15.821],
  ["M9", 13.080, 19.821],
  ["M9", 53.080, 11.821],
  ["M9", 53.080, 15.821],
  ["M9", 53.080, 19.821],
  ["M9", 93.080, 11.821],
  ["M9", 93.080, 15.821],
  ["M9", 93.080, 19.821],
  ["M9", 133.080, 11.821],
  ["M9", 133.080, 15.821],
  ["M9", 133.080, 19.821],
  ["M9", 173.080, 11.821],
  ["M9", 173.080, 15.821],
  ["M9", 173.080, 19.821],
  ["M9", 213.080, 11.821],
  ["M9", 213.080, 15.821],
  ["M9", 213.080, 19.821],
  ["M9", 253.080, 11.821],
  ["M9", 253.080, 15.821],
  ["M9", 253.080, 19.821],
  ["M9", 293.080, 11.821],
  ["M9", 293.080, 15.821],
  ["M9", 293.080, 19.821],
  ["M9", 333.080, 11.821],
  ["M9", 333.080, 15.821],
  ["M9", 333.080, 19.821],
  ["M9", 373.080, 11.821],
  ["M9", 373.080, 15.821],
  ["M9", 373.080, 19.821],
  ["M9", 13.080, 43.464],
  ["M9", 13.080, 47.464],
  ["M9", 13.080, 51.464],
  ["M9", 53.080, 43.464],
  ["M9", 53.080, 47.464],
  ["M9", 53.080, 51.464],
  ["M9", 93.080, 43.464],
  ["M9", 93.080, 47.464],
  ["M9", 93.080, 51.464],
  ["M9", 133.080, 43.464],
  ["M9", 133.080, 47.464],
  ["M9", 133.080, 51.464],
  ["M9", 173.080, 43.464],
  ["M9", 173.080, 47.464],
  ["M9", 173.080, 51.464],
  ["M9", 213.080, 43.464],
  ["M9", 213.080, 47.464],
  ["M9", 213.080, 51.464],
  ["M9", 253.080, 43.464],
  ["M9", 253.080, 47.464],
  ["M9", 253.080, 51.464],
  ["M9", 293.080, 43.464],
  ["M9", 293.080, 47.464],
  ["M9", 293.080, 51.464],
  ["M9", 333.080, 43.464],
  ["M9", 333.080, 47.464],
  ["M9", 333.080, 51.464],
  ["M9", 373.080, 43.464],
  ["M9", 373.080, 47.464],
  ["M9", 373.080, 51.464],
  ["M9", 13.080, 75.107],
  ["M9", 13.080, 79.107],
  ["M9", 13.080, 83.107],
  ["M9", 53.080, 75.107],
  ["M9", 53.080, 79.107],
  ["M9", 53.080, 83.107],
  ["M9", 93.080, 75.107],
  ["M9", 93.080, 79.107],
  ["M9", 93.080, 83.107],
  ["M9", 133.080, 75.107],
  ["M9", 133.080, 79.107],
  ["M9", 133.080, 83.107],
  ["M9", 173.080, 75.107],
  ["M9", 173.080, 79.107],
  ["M9", 173.080, 83.107],
  ["M9", 213.080, 75.107],
  ["M9", 213.080, 79.107],
  ["M9", 213.080, 83.107],
  ["M9", 253.080, 75.107],
  ["M9", 253.080, 79.107],
  ["M9", 253.080, 83.107],
  ["M9", 293.080, 75.107],
  ["M9", 293.080, 79.107],
  ["M9", 293.080, 83.107],
  ["M9", 333.080, 75.107],
  ["M9", 333.080, 79.107],
  ["M9", 333.080, 83.107],
  ["M9", 373.080, 75.107],
  ["M9", 373.080, 79.107],
  ["M9", 373.080, 83.107],
  ["M9", 53.080, 13.904],
  ["M9", 53.080, 17.904],
  ["M9", 53.080, 21.904],
  ["M9", 153.080, 13.904],
  ["M9", 153.080, 17.904],
  ["M9", 153.080, 21.904],
  ["M9", 253.080, 13.904],
  ["M9", 253.080, 17.904],
  ["M9", 253.080, 21.904],
  ["M9", 353.080, 13.904],
  ["M9", 353.080, 17.904],
  ["M9", 353.080, 21.904]
]
sources.VSS = [
  ["M9", 23.080, 11.821],
  ["M9", 23.080, 15.821],
  ["M9", 23.080, 19.821],
  ["M9", 63.080, 11.821],
  ["M9", 63.080, 15.821],
  ["M9", 63.080, 19.821],
  ["M9", 103.080, 11.821],
  ["M9", 103.080, 15.821],
  ["M9", 103.080, 19.821],
  ["M9", 143.080, 11.821],
  ["M9", 143.080, 15.821],
  ["M9", 143.080, 19.821],
  ["M9", 183.080, 11.821],
  ["M9", 183.080, 15.821],
  ["M9", 183.080, 19.821],
  ["M9", 223.080, 11.821],
  ["M9", 223.080, 15.821],
  ["M9", 223.080, 19.821],
  ["M9", 263.080, 11.821],
  ["M9", 263.080, 15.821],
  ["M9", 263.080, 19.821],
  ["M9", 303.080, 11.821],
  ["M9", 303.080, 15.821],
  ["M9", 303.080, 19.821],
  ["M9", 343.080, 11.821],
  ["M9", 343.080, 15.821],
  ["M9", 343.080, 19.821],
  ["M9", 383.080, 11.821],
  ["M9", 383.080, 15.821],
  ["M9", 383.080, 19.821],
  ["M9", 23.080, 43.464],
  ["M9", 23.080, 47.464],
  ["M9", 23.080, 51.464],
  ["M9", 63.080, 43.464],
  ["M9", 63.080, 47.464],
  ["M9", 63.080, 51.464],
  ["M9", 103.080, 43.464],
  ["M9", 103.080, 47.464],
  ["M9", 103.080, 51.464],
  ["M9", 143.080, 43.464],
  ["M9", 143.080, 47.464],
  ["M9", 143.080, 51.464],
  ["M9", 183.080, 43.464],
  ["M9", 183.080, 47.464],
  ["M9", 183.080, 51.464],
  ["M9", 223.080, 43.464],
  ["M9", 223.080, 47.464],
  ["M9", 223.080, 51.464],
  ["M9", 263.080, 43.464],
  ["M9", 263.080, 47.464],
  ["M9", 263.080, 51.464],
  ["M9", 303.080, 43.464],
  ["M9", 303.080, 47.464],
  ["M9", 303.080, 51.464],
  ["M9", 343.080, 43.464],
  ["M9", 343.080, 47.464],
  ["M9", 343.080, 51.464],
  ["M9", 383.080, 43.464],
  ["M9", 383.080, 47.464],
  ["M9", 383.080, 51.464],
  ["M9", 23.080, 75.107],
  ["M9", 23.080, 79.107],
  ["M9", 23.080, 83.107],
  ["M9", 63.080, 75.107],
  ["M9", 63.080, 79.107],
  ["M9", 63.080, 83.107],
  ["M9", 103.080, 75.107],
  ["M9", 103.080, 79.107],
  ["M9", 103.080, 83.107],
  ["M9", 143.080, 75.107],
  ["M9", 143.080, 79.107],
  ["M9", 143.080, 83.107],
  ["M9", 183.080, 75.107],
  ["M9", 183.080, 79.107],
  ["M9", 183.080, 83.107],
  ["M9", 223.080, 75.107],
  ["M9", 223.080, 79.107],
  ["M9", 223.080, 83.107],
  ["M9", 263.080, 75.107],
  ["M9", 263.080, 79.107],
  ["M9", 263.080, 83.107],
  ["M9", 303.080, 75.107],
  ["M9", 303.080, 79.107],
  ["M9", 303.080, 83.107],
  ["M9", 343.080, 75.107],
  ["M9", 343.080, 79.107],
  ["M9", 343.080, 83.107],
  ["M9", 383.080, 75.107],
  ["M9", 383.080, 79.107],
  ["M9", 383.080, 83.107],
  ["M9", 43.080, 13.904],
  ["M9", 43.080, 17.904],
  ["M9", 43.080, 21.904],
  ["M9", 163.080, 13.904],
  ["M9", 163.080, 17.904],
  ["M9", 163.080, 21.904],
  ["M9", 263.080, 13.904],
  ["M9", 263.080, 17.904],
  ["M9", 263.080, 21.904],
  ["M9", 363.080, 13.904],
  ["M9", 363.080, 17.904],
  ["M9", 363.080, 21.904]
]
