# Bump feed points for the IR-drop check, written by flow/scripts/bumps.tcl

[power]
macro_mw.fakeram_256x64 = 1.5
sources.VDD = [
    ["M9", 30.160, 17.000],
    ["M9", 30.160, 19.000],
    ["M9", 30.160, 21.000],
    ["M9", 30.160, 23.000],
    ["M9", 30.160, 25.000],
    ["M9", 30.160, 27.000],
    ["M9", 30.160, 29.000],
    ["M9", 30.160, 31.000],
    ["M9", 30.160, 33.000],
    ["M9", 30.160, 67.000],
    ["M9", 30.160, 69.000],
    ["M9", 30.160, 71.000],
    ["M9", 30.160, 73.000],
    ["M9", 30.160, 75.000],
    ["M9", 30.160, 77.000],
    ["M9", 30.160, 79.000],
    ["M9", 30.160, 81.000],
    ["M9", 30.160, 83.000],
    ["M9", 30.160, 117.000],
    ["M9", 30.160, 119.000],
    ["M9", 30.160, 121.000],
    ["M9", 30.160, 123.000],
    ["M9", 30.160, 125.000],
    ["M9", 30.160, 127.000],
    ["M9", 30.160, 129.000],
    ["M9", 30.160, 131.000],
    ["M9", 30.160, 133.000],
    ["M9", 73.360, 17.000],
    ["M9", 73.360, 19.000],
    ["M9", 73.360, 21.000],
    ["M9", 73.360, 23.000],
    ["M9", 73.360, 25.000],
    ["M9", 73.360, 27.000],
    ["M9", 73.360, 29.000],
    ["M9", 73.360, 31.000],
    ["M9", 73.360, 33.000],
    ["M9", 73.360, 67.000],
    ["M9", 73.360, 69.000],
    ["M9", 73.360, 71.000],
    ["M9", 73.360, 73.000],
    ["M9", 73.360, 75.000],
    ["M9", 73.360, 77.000],
    ["M9", 73.360, 79.000],
    ["M9", 73.360, 81.000],
    ["M9", 73.360, 83.000],
    ["M9", 73.360, 117.000],
    ["M9", 73.360, 119.000],
    ["M9", 73.360, 121.000],
    ["M9", 73.360, 123.000],
    ["M9", 73.360, 125.000],
    ["M9", 73.360, 127.000],
    ["M9", 73.360, 129.000],
    ["M9", 73.360, 131.000],
    ["M9", 73.360, 133.000],
    ["M9", 127.360, 17.000],
    ["M9", 127.360, 19.000],
    ["M9", 127.360, 21.000],
    ["M9", 127.360, 23.000],
    ["M9", 127.360, 25.000],
    ["M9", 127.360, 27.000],
    ["M9", 127.360, 29.000],
    ["M9", 127.360, 31.000],
    ["M9", 127.360, 33.000],
    ["M9", 127.360, 67.000],
    ["M9", 127.360, 69.000],
    ["M9", 127.360, 71.000],
    ["M9", 127.360, 73.000],
    ["M9", 127.360, 75.000],
    ["M9", 127.360, 77.000],
    ["M9", 127.360, 79.000],
    ["M9", 127.360, 81.000],
    ["M9", 127.360, 83.000],
    ["M9", 127.360, 117.000],
    ["M9", 127.360, 119.000],
    ["M9", 127.360, 121.000],
    ["M9", 127.360, 123.000],
    ["M9", 127.360, 125.000],
    ["M9", 127.360, 127.000],
    ["M9", 127.360, 129.000],
    ["M9", 127.360, 131.000],
    ["M9", 127.360, 133.000],
    ["M9", 170.560, 17.000],
    ["M9", 170.560, 19.000],
    ["M9", 170.560, 21.000],
    ["M9", 170.560, 23.000],
    ["M9", 170.560, 25.000],
    ["M9", 170.560, 27.000],
    ["M9", 170.560, 29.000],
    ["M9", 170.560, 31.000],
    ["M9", 170.560, 33.000],
    ["M9", 170.560, 67.000],
    ["M9", 170.560, 69.000],
    ["M9", 170.560, 71.000],
    ["M9", 170.560, 73.000],
    ["M9", 170.560, 75.000],
    ["M9", 170.560, 77.000],
    ["M9", 170.560, 79.000],
    ["M9", 170.560, 81.000],
    ["M9", 170.560, 83.000],
    ["M9", 170.560, 117.000],
    ["M9", 170.560, 119.000],
    ["M9", 170.560, 121.000],
    ["M9", 170.560, 123.000],
    ["M9", 170.560, 125.000],
    ["M9", 170.560, 127.000],
    ["M9", 170.560, 129.000],
    ["M9", 170.560, 131.000],
    ["M9", 170.560, 133.000],
    ["M9", 224.560, 17.000],
    ["M9", 224.560, 19.000],
    ["M9", 224.560, 21.000],
    ["M9", 224.560, 23.000],
    ["M9", 224.560, 25.000],
    ["M9", 224.560, 27.000],
    ["M9", 224.560, 29.000],
    ["M9", 224.560, 31.000],
    ["M9", 224.560, 33.000],
    ["M9", 224.560, 67.000],
    ["M9", 224.560, 69.000],
    ["M9", 224.560, 71.000],
    ["M9", 224.560, 73.000],
    ["M9", 224.560, 75.000],
    ["M9", 224.560, 77.000],
    ["M9", 224.560, 79.000],
    ["M9", 224.560, 81.000],
    ["M9", 224.560, 83.000],
    ["M9", 224.560, 117.000],
    ["M9", 224.560, 119.000],
    ["M9", 224.560, 121.000],
    ["M9", 224.560, 123.000],
    ["M9", 224.560, 125.000],
    ["M9", 224.560, 127.000],
    ["M9", 224.560, 129.000],
    ["M9", 224.560, 131.000],
    ["M9", 224.560, 133.000]
]
sources.VSS = [
    ["M9", 46.360, 42.000],
    ["M9", 46.360, 44.000],
    ["M9", 46.360, 46.000],
    ["M9", 46.360, 48.000],
    ["M9", 46.360, 50.000],
    ["M9", 46.360, 52.000],
    ["M9", 46.360, 54.000],
    ["M9", 46.360, 56.000],
    ["M9", 46.360, 58.000],
    ["M9", 46.360, 92.000],
    ["M9", 46.360, 94.000],
    ["M9", 46.360, 96.000],
    ["M9", 46.360, 98.000],
    ["M9", 46.360, 100.000],
    ["M9", 46.360, 102.000],
    ["M9", 46.360, 104.000],
    ["M9", 46.360, 106.000],
    ["M9", 46.360, 108.000],
    ["M9", 46.360, 142.000],
    ["M9", 46.360, 144.000],
    ["M9", 46.360, 146.000],
    ["M9", 46.360, 148.000],
    ["M9", 46.360, 150.000],
    ["M9", 100.360, 42.000],
    ["M9", 100.360, 44.000],
    ["M9", 100.360, 46.000],
    ["M9", 100.360, 48.000],
    ["M9", 100.360, 50.000],
    ["M9", 100.360, 52.000],
    ["M9", 100.360, 54.000],
    ["M9", 100.360, 56.000],
    ["M9", 100.360, 58.000],
    ["M9", 100.360, 92.000],
    ["M9", 100.360, 94.000],
    ["M9", 100.360, 96.000],
    ["M9", 100.360, 98.000],
    ["M9", 100.360, 100.000],
    ["M9", 100.360, 102.000],
    ["M9", 100.360, 104.000],
    ["M9", 100.360, 106.000],
    ["M9", 100.360, 108.000],
    ["M9", 100.360, 142.000],
    ["M9", 100.360, 144.000],
    ["M9", 100.360, 146.000],
    ["M9", 100.360, 148.000],
    ["M9", 100.360, 150.000],
    ["M9", 154.360, 42.000],
    ["M9", 154.360, 44.000],
    ["M9", 154.360, 46.000],
    ["M9", 154.360, 48.000],
    ["M9", 154.360, 50.000],
    ["M9", 154.360, 52.000],
    ["M9", 154.360, 54.000],
    ["M9", 154.360, 56.000],
    ["M9", 154.360, 58.000],
    ["M9", 154.360, 92.000],
    ["M9", 154.360, 94.000],
    ["M9", 154.360, 96.000],
    ["M9", 154.360, 98.000],
    ["M9", 154.360, 100.000],
    ["M9", 154.360, 102.000],
    ["M9", 154.360, 104.000],
    ["M9", 154.360, 106.000],
    ["M9", 154.360, 108.000],
    ["M9", 154.360, 142.000],
    ["M9", 154.360, 144.000],
    ["M9", 154.360, 146.000],
    ["M9", 154.360, 148.000],
    ["M9", 154.360, 150.000],
    ["M9", 197.560, 42.000],
    ["M9", 197.560, 44.000],
    ["M9", 197.560, 46.000],
    ["M9", 197.560, 48.000],
    ["M9", 197.560, 50.000],
    ["M9", 197.560, 52.000],
    ["M9", 197.560, 54.000],
    ["M9", 197.560, 56.000],
    ["M9", 197.560, 58.000],
    ["M9", 197.560, 92.000],
    ["M9", 197.560, 94.000],
    ["M9", 197.560, 96.000],
    ["M9", 197.560, 98.000],
    ["M9", 197.560, 100.000],
    ["M9", 197.560, 102.000],
    ["M9", 197.560, 104.000],
    ["M9", 197.560, 106.000],
    ["M9", 197.560, 108.000],
    ["M9", 197.560, 142.000],
    ["M9", 197.560, 144.000],
    ["M9", 197.560, 146.000],
    ["M9", 197.560, 148.000],
    ["M9", 197.560, 150.000]
]
