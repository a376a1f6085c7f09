# Bump points on the top's M9 straps, written by flow/scripts/bumps.tcl
# at detailed routing and copied here by make power-sources
[power]
sources.VDD = [
  ["M9", 8.080, 11.821],
  ["M9", 8.080, 15.821],
  ["M9", 8.080, 19.821],
  ["M9", 48.080, 11.821],
  ["M9", 48.080, 15.821],
  ["M9", 48.080, 19.821],
  ["M9", 88.080, 11.821],
  ["M9", 88.080, 15.821],
  ["M9", 88.080, 19.821],
  ["M9", 128.080, 11.821],
  ["M9", 128.080, 15.821],
  ["M9", 128.080, 19.821],
  ["M9", 168.080, 11.821],
  ["M9", 168.080, 15.821],
  ["M9", 168.080, 19.821],
  ["M9", 208.080, 11.821],
  ["M9", 208.080, 15.821],
  ["M9", 208.080, 19.821],
  ["M9", 248.080, 11.821],
  ["M9", 248.080, 15.821],
  ["M9", 248.080, 19.821],
  ["M9", 288.080, 11.821],
  ["M9", 288.080, 15.821],
  ["M9", 288.080, 19.821],
  ["M9", 328.080, 11.821],
  ["M9", 328.080, 15.821],
  ["M9", 328.080, 19.821],
  ["M9", 368.080, 11.821],
  ["M9", 368.080, 15.821],
  ["M9", 368.080, 19.821],
  ["M9", 408.080, 11.821],
  ["M9", 408.080, 15.821],
  ["M9", 408.080, 19.821],
  ["M9", 8.080, 43.464],
  ["M9", 8.080, 47.464],
  ["M9", 8.080, 51.464],
  ["M9", 48.080, 43.464],
  ["M9", 48.080, 47.464],
  ["M9", 48.080, 51.464],
  ["M9", 88.080, 43.464],
  ["M9", 88.080, 47.464],
  ["M9", 88.080, 51.464],
  ["M9", 128.080, 43.464],
  ["M9", 128.080, 47.464],
  ["M9", 128.080, 51.464],
  ["M9", 168.080, 43.464],
  ["M9", 168.080, 47.464],
  ["M9", 168.080, 51.464],
  ["M9", 208.080, 43.464],
  ["M9", 208.080, 47.464],
  ["M9", 208.080, 51.464],
  ["M9", 248.080, 43.464],
  ["M9", 248.080, 47.464],
  ["M9", 248.080, 51.464],
  ["M9", 288.080, 43.464],
  ["M9", 288.080, 47.464],
  ["M9", 288.080, 51.464],
  ["M9", 328.080, 43.464],
  ["M9", 328.080, 47.464],
  ["M9", 328.080, 51.464],
  ["M9", 368.080, 43.464],
  ["M9", 368.080, 47.464],
  ["M9", 368.080, 51.464],
  ["M9", 408.080, 43.464],
  ["M9", 408.080, 47.464],
  ["M9", 408.080, 51.464],
  ["M9", 8.080, 75.107],
  ["M9", 8.080, 79.107],
  ["M9", 8.080, 83.107],
  ["M9", 48.080, 75.107],
  ["M9", 48.080, 79.107],
  ["M9", 48.080, 83.107],
  ["M9", 88.080, 75.107],
  ["M9", 88.080, 79.107],
  ["M9", 88.080, 83.107],
  ["M9", 128.080, 75.107],
  ["M9", 128.080, 79.107],
  ["M9", 128.080, 83.107],
  ["M9", 168.080, 75.107],
  ["M9", 168.080, 79.107],
  ["M9", 168.080, 83.107],
  ["M9", 208.080, 75.107],
  ["M9", 208.080, 79.107],
  ["M9", 208.080, 83.107],
  ["M9", 248.080, 75.107],
  ["M9", 248.080, 79.107],
  ["M9", 248.080, 83.107],
  ["M9", 288.080, 75.107],
  ["M9", 288.080, 79.107],
  ["M9", 288.080, 83.107],
  ["M9", 328.080, 75.107],
  ["M9", 328.080, 79.107],
  ["M9", 328.080, 83.107],
  ["M9", 368.080, 75.107],
  ["M9", 368.080, 79.107],
  ["M9", 368.080, 83.107],
  ["M9", 408.080, 75.107],
  ["M9", 408.080, 79.107],
  ["M9", 408.080, 83.107],
  ["M9", 48.080, 13.904],
  ["M9", 48.080, 17.904],
  ["M9", 48.080, 21.904],
  ["M9", 158.080, 13.904],
  ["M9", 158.080, 17.904],
  ["M9", 158.080, 21.904],
  ["M9", 258.080, 13.904],
  ["M9", 258.080, 17.904],
  ["M9", 258.080, 21.904],
  ["M9", 358.080, 13.904],
  ["M9", 358.080, 17.904],
  ["M9", 358.080, 21.904]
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
  ["M9", 53.080, 13.904],
  ["M9", 53.080, 17.904],
  ["M9", 53.080, 21.904],
  ["M9", 153.080, 13.904],
  ["M9", 153.080, 17.904],
  ["M9", 153.080, 21.904],
  ["M9", 253.080, 13.904],
  ["M9", 253.080, 17.904],
  ["M9", 253.080, 21.904],
  ["M9", 363.080, 13.904],
  ["M9", 363.080, 17.904],
  ["M9", 363.080, 21.904]
]
