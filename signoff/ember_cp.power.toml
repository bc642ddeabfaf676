# ----------------------------------------------------------------------------
# ember_cp.power.toml   Supply feed points, written by flow/power_sources.tcl
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
    ["M9", 28.460, 18.000],
    ["M9", 28.460, 20.000],
    ["M9", 28.460, 22.000],
    ["M9", 28.460, 24.000],
    ["M9", 28.460, 26.000],
    ["M9", 28.460, 28.000],
    ["M9", 28.460, 30.000],
    ["M9", 28.460, 32.000],
    ["M9", 23.060, 18.000],
    ["M9", 23.060, 20.000],
    ["M9", 23.060, 22.000],
    ["M9", 23.060, 24.000],
    ["M9", 23.060, 26.000],
    ["M9", 23.060, 28.000],
    ["M9", 23.060, 30.000],
    ["M9", 23.060, 32.000],
    ["M9", 17.660, 18.000],
    ["M9", 17.660, 20.000],
    ["M9", 17.660, 22.000],
    ["M9", 17.660, 24.000],
    ["M9", 17.660, 26.000],
    ["M9", 17.660, 28.000],
    ["M9", 17.660, 30.000],
    ["M9", 17.660, 32.000],
    ["M9", 28.460, 68.000],
    ["M9", 28.460, 70.000],
    ["M9", 28.460, 72.000],
    ["M9", 28.460, 74.000],
    ["M9", 28.460, 76.000],
    ["M9", 28.460, 78.000],
    ["M9", 28.460, 80.000],
    ["M9", 28.460, 82.000],
    ["M9", 23.060, 68.000],
    ["M9", 23.060, 70.000],
    ["M9", 23.060, 72.000],
    ["M9", 23.060, 74.000],
    ["M9", 23.060, 76.000],
    ["M9", 23.060, 78.000],
    ["M9", 23.060, 80.000],
    ["M9", 23.060, 82.000],
    ["M9", 17.660, 68.000],
    ["M9", 17.660, 70.000],
    ["M9", 17.660, 72.000],
    ["M9", 17.660, 74.000],
    ["M9", 17.660, 76.000],
    ["M9", 17.660, 78.000],
    ["M9", 17.660, 80.000],
    ["M9", 17.660, 82.000],
    ["M9", 28.460, 118.000],
    ["M9", 28.460, 120.000],
    ["M9", 28.460, 122.000],
    ["M9", 28.460, 124.000],
    ["M9", 28.460, 126.000],
    ["M9", 28.460, 128.000],
    ["M9", 28.460, 130.000],
    ["M9", 28.460, 132.000],
    ["M9", 23.060, 118.000],
    ["M9", 23.060, 120.000],
    ["M9", 23.060, 122.000],
    ["M9", 23.060, 124.000],
    ["M9", 23.060, 126.000],
    ["M9", 23.060, 128.000],
    ["M9", 23.060, 130.000],
    ["M9", 23.060, 132.000],
    ["M9", 17.660, 118.000],
    ["M9", 17.660, 120.000],
    ["M9", 17.660, 122.000],
    ["M9", 17.660, 124.000],
    ["M9", 17.660, 126.000],
    ["M9", 17.660, 128.000],
    ["M9", 17.660, 130.000],
    ["M9", 17.660, 132.000],
    ["M9", 28.460, 168.000],
    ["M9", 28.460, 170.000],
    ["M9", 28.460, 172.000],
    ["M9", 28.460, 174.000],
    ["M9", 28.460, 176.000],
    ["M9", 23.060, 168.000],
    ["M9", 23.060, 170.000],
    ["M9", 23.060, 172.000],
    ["M9", 23.060, 174.000],
    ["M9", 23.060, 176.000],
    ["M9", 17.660, 168.000],
    ["M9", 17.660, 170.000],
    ["M9", 17.660, 172.000],
    ["M9", 17.660, 174.000],
    ["M9", 17.660, 176.000],
    ["M9", 82.460, 18.000],
    ["M9", 82.460, 20.000],
    ["M9", 82.460, 22.000],
    ["M9", 82.460, 24.000],
    ["M9", 82.460, 26.000],
    ["M9", 82.460, 28.000],
    ["M9", 82.460, 30.000],
    ["M9", 82.460, 32.000],
    ["M9", 77.060, 18.000],
    ["M9", 77.060, 20.000],
    ["M9", 77.060, 22.000],
    ["M9", 77.060, 24.000],
    ["M9", 77.060, 26.000],
    ["M9", 77.060, 28.000],
    ["M9", 77.060, 30.000],
    ["M9", 77.060, 32.000],
    ["M9", 71.660, 18.000],
    ["M9", 71.660, 20.000],
    ["M9", 71.660, 22.000],
    ["M9", 71.660, 24.000],
    ["M9", 71.660, 26.000],
    ["M9", 71.660, 28.000],
    ["M9", 71.660, 30.000],
    ["M9", 71.660, 32.000],
    ["M9", 82.460, 68.000],
    ["M9", 82.460, 70.000],
    ["M9", 82.460, 72.000],
    ["M9", 82.460, 74.000],
    ["M9", 82.460, 76.000],
    ["M9", 82.460, 78.000],
    ["M9", 82.460, 80.000],
    ["M9", 82.460, 82.000],
    ["M9", 77.060, 68.000],
    ["M9", 77.060, 70.000],
    ["M9", 77.060, 72.000],
    ["M9", 77.060, 74.000],
    ["M9", 77.060, 76.000],
    ["M9", 77.060, 78.000],
    ["M9", 77.060, 80.000],
    ["M9", 77.060, 82.000],
    ["M9", 71.660, 68.000],
    ["M9", 71.660, 70.000],
    ["M9", 71.660, 72.000],
    ["M9", 71.660, 74.000],
    ["M9", 71.660, 76.000],
    ["M9", 71.660, 78.000],
    ["M9", 71.660, 80.000],
    ["M9", 71.660, 82.000],
    ["M9", 82.460, 118.000],
    ["M9", 82.460, 120.000],
    ["M9", 82.460, 122.000],
    ["M9", 82.460, 124.000],
    ["M9", 82.460, 126.000],
    ["M9", 82.460, 128.000],
    ["M9", 82.460, 130.000],
    ["M9", 82.460, 132.000],
    ["M9", 77.060, 118.000],
    ["M9", 77.060, 120.000],
    ["M9", 77.060, 122.000],
    ["M9", 77.060, 124.000],
    ["M9", 77.060, 126.000],
    ["M9", 77.060, 128.000],
    ["M9", 77.060, 130.000],
    ["M9", 77.060, 132.000],
    ["M9", 71.660, 118.000],
    ["M9", 71.660, 120.000],
    ["M9", 71.660, 122.000],
    ["M9", 71.660, 124.000],
    ["M9", 71.660, 126.000],
    ["M9", 71.660, 128.000],
    ["M9", 71.660, 130.000],
    ["M9", 71.660, 132.000],
    ["M9", 82.460, 168.000],
    ["M9", 82.460, 170.000],
    ["M9", 82.460, 172.000],
    ["M9", 82.460, 174.000],
    ["M9", 82.460, 176.000],
    ["M9", 77.060, 168.000],
    ["M9", 77.060, 170.000],
    ["M9", 77.060, 172.000],
    ["M9", 77.060, 174.000],
    ["M9", 77.060, 176.000],
    ["M9", 71.660, 168.000],
    ["M9", 71.660, 170.000],
    ["M9", 71.660, 172.000],
    ["M9", 71.660, 174.000],
    ["M9", 71.660, 176.000],
    ["M9", 131.060, 18.000],
    ["M9", 131.060, 20.000],
    ["M9", 131.060, 22.000],
    ["M9", 131.060, 24.000],
    ["M9", 131.060, 26.000],
    ["M9", 131.060, 28.000],
    ["M9", 131.060, 30.000],
    ["M9", 131.060, 32.000],
    ["M9", 125.660, 18.000],
    ["M9", 125.660, 20.000],
    ["M9", 125.660, 22.000],
    ["M9", 125.660, 24.000],
    ["M9", 125.660, 26.000],
    ["M9", 125.660, 28.000],
    ["M9", 125.660, 30.000],
    ["M9", 125.660, 32.000],
    ["M9", 120.260, 18.000],
    ["M9", 120.260, 20.000],
    ["M9", 120.260, 22.000],
    ["M9", 120.260, 24.000],
    ["M9", 120.260, 26.000],
    ["M9", 120.260, 28.000],
    ["M9", 120.260, 30.000],
    ["M9", 120.260, 32.000],
    ["M9", 131.060, 68.000],
    ["M9", 131.060, 70.000],
    ["M9", 131.060, 72.000],
    ["M9", 131.060, 74.000],
    ["M9", 131.060, 76.000],
    ["M9", 131.060, 78.000],
    ["M9", 131.060, 80.000],
    ["M9", 131.060, 82.000],
    ["M9", 125.660, 68.000],
    ["M9", 125.660, 70.000],
    ["M9", 125.660, 72.000],
    ["M9", 125.660, 74.000],
    ["M9", 125.660, 76.000],
    ["M9", 125.660, 78.000],
    ["M9", 125.660, 80.000],
    ["M9", 125.660, 82.000],
    ["M9", 120.260, 68.000],
    ["M9", 120.260, 70.000],
    ["M9", 120.260, 72.000],
    ["M9", 120.260, 74.000],
    ["M9", 120.260, 76.000],
    ["M9", 120.260, 78.000],
    ["M9", 120.260, 80.000],
    ["M9", 120.260, 82.000],
    ["M9", 131.060, 118.000],
    ["M9", 131.060, 120.000],
    ["M9", 131.060, 122.000],
    ["M9", 131.060, 124.000],
    ["M9", 131.060, 126.000],
    ["M9", 131.060, 128.000],
    ["M9", 131.060, 130.000],
    ["M9", 131.060, 132.000],
    ["M9", 125.660, 118.000],
    ["M9", 125.660, 120.000],
    ["M9", 125.660, 122.000],
    ["M9", 125.660, 124.000],
    ["M9", 125.660, 126.000],
    ["M9", 125.660, 128.000],
    ["M9", 125.660, 130.000],
    ["M9", 125.660, 132.000],
    ["M9", 120.260, 118.000],
    ["M9", 120.260, 120.000],
    ["M9", 120.260, 122.000],
    ["M9", 120.260, 124.000],
    ["M9", 120.260, 126.000],
    ["M9", 120.260, 128.000],
    ["M9", 120.260, 130.000],
    ["M9", 120.260, 132.000],
    ["M9", 131.060, 168.000],
    ["M9", 131.060, 170.000],
    ["M9", 131.060, 172.000],
    ["M9", 131.060, 174.000],
    ["M9", 131.060, 176.000],
    ["M9", 125.660, 168.000],
    ["M9", 125.660, 170.000],
    ["M9", 125.660, 172.000],
    ["M9", 125.660, 174.000],
    ["M9", 125.660, 176.000],
    ["M9", 120.260, 168.000],
    ["M9", 120.260, 170.000],
    ["M9", 120.260, 172.000],
    ["M9", 120.260, 174.000],
    ["M9", 120.260, 176.000],
    ["M9", 179.660, 18.000],
    ["M9", 179.660, 20.000],
    ["M9", 179.660, 22.000],
    ["M9", 179.660, 24.000],
    ["M9", 179.660, 26.000],
    ["M9", 179.660, 28.000],
    ["M9", 179.660, 30.000],
    ["M9", 179.660, 32.000],
    ["M9", 174.260, 18.000],
    ["M9", 174.260, 20.000],
    ["M9", 174.260, 22.000],
    ["M9", 174.260, 24.000],
    ["M9", 174.260, 26.000],
    ["M9", 174.260, 28.000],
    ["M9", 174.260, 30.000],
    ["M9", 174.260, 32.000],
    ["M9", 168.860, 18.000],
    ["M9", 168.860, 20.000],
    ["M9", 168.860, 22.000],
    ["M9", 168.860, 24.000],
    ["M9", 168.860, 26.000],
    ["M9", 168.860, 28.000],
    ["M9", 168.860, 30.000],
    ["M9", 168.860, 32.000],
    ["M9", 179.660, 68.000],
    ["M9", 179.660, 70.000],
    ["M9", 179.660, 72.000],
    ["M9", 179.660, 74.000],
    ["M9", 179.660, 76.000],
    ["M9", 179.660, 78.000],
    ["M9", 179.660, 80.000],
    ["M9", 179.660, 82.000],
    ["M9", 174.260, 68.000],
    ["M9", 174.260, 70.000],
    ["M9", 174.260, 72.000],
    ["M9", 174.260, 74.000],
    ["M9", 174.260, 76.000],
    ["M9", 174.260, 78.000],
    ["M9", 174.260, 80.000],
    ["M9", 174.260, 82.000],
    ["M9", 168.860, 68.000],
    ["M9", 168.860, 70.000],
    ["M9", 168.860, 72.000],
    ["M9", 168.860, 74.000],
    ["M9", 168.860, 76.000],
    ["M9", 168.860, 78.000],
    ["M9", 168.860, 80.000],
    ["M9", 168.860, 82.000],
    ["M9", 179.660, 118.000],
    ["M9", 179.660, 120.000],
    ["M9", 179.660, 122.000],
    ["M9", 179.660, 124.000],
    ["M9", 179.660, 126.000],
    ["M9", 179.660, 128.000],
    ["M9", 179.660, 130.000],
    ["M9", 179.660, 132.000],
    ["M9", 174.260, 118.000],
    ["M9", 174.260, 120.000],
    ["M9", 174.260, 122.000],
    ["M9", 174.260, 124.000],
    ["M9", 174.260, 126.000],
    ["M9", 174.260, 128.000],
    ["M9", 174.260, 130.000],
    ["M9", 174.260, 132.000],
    ["M9", 168.860, 118.000],
    ["M9", 168.860, 120.000],
    ["M9", 168.860, 122.000],
    ["M9", 168.860, 124.000],
    ["M9", 168.860, 126.000],
    ["M9", 168.860, 128.000],
    ["M9", 168.860, 130.000],
    ["M9", 168.860, 132.000],
    ["M9", 179.660, 168.000],
    ["M9", 179.660, 170.000],
    ["M9", 179.660, 172.000],
    ["M9", 179.660, 174.000],
    ["M9", 179.660, 176.000],
    ["M9", 174.260, 168.000],
    ["M9", 174.260, 170.000],
    ["M9", 174.260, 172.000],
    ["M9", 174.260, 174.000],
    ["M9", 174.260, 176.000],
    ["M9", 168.860, 168.000],
    ["M9", 168.860, 170.000],
    ["M9", 168.860, 172.000],
    ["M9", 168.860, 174.000],
    ["M9", 168.860, 176.000],
    ["M9", 228.260, 18.000],
    ["M9", 228.260, 20.000],
    ["M9", 228.260, 22.000],
    ["M9", 228.260, 24.000],
    ["M9", 228.260, 26.000],
    ["M9", 228.260, 28.000],
    ["M9", 228.260, 30.000],
    ["M9", 228.260, 32.000],
    ["M9", 222.860, 18.000],
    ["M9", 222.860, 20.000],
    ["M9", 222.860, 22.000],
    ["M9", 222.860, 24.000],
    ["M9", 222.860, 26.000],
    ["M9", 222.860, 28.000],
    ["M9", 222.860, 30.000],
    ["M9", 222.860, 32.000],
    ["M9", 217.460, 18.000],
    ["M9", 217.460, 20.000],
    ["M9", 217.460, 22.000],
    ["M9", 217.460, 24.000],
    ["M9", 217.460, 26.000],
    ["M9", 217.460, 28.000],
    ["M9", 217.460, 30.000],
    ["M9", 217.460, 32.000],
    ["M9", 228.260, 68.000],
    ["M9", 228.260, 70.000],
    ["M9", 228.260, 72.000],
    ["M9", 228.260, 74.000],
    ["M9", 228.260, 76.000],
    ["M9", 228.260, 78.000],
    ["M9", 228.260, 80.000],
    ["M9", 228.260, 82.000],
    ["M9", 222.860, 68.000],
    ["M9", 222.860, 70.000],
    ["M9", 222.860, 72.000],
    ["M9", 222.860, 74.000],
    ["M9", 222.860, 76.000],
    ["M9", 222.860, 78.000],
    ["M9", 222.860, 80.000],
    ["M9", 222.860, 82.000],
    ["M9", 217.460, 68.000],
    ["M9", 217.460, 70.000],
    ["M9", 217.460, 72.000],
    ["M9", 217.460, 74.000],
    ["M9", 217.460, 76.000],
    ["M9", 217.460, 78.000],
    ["M9", 217.460, 80.000],
    ["M9", 217.460, 82.000],
    ["M9", 228.260, 118.000],
    ["M9", 228.260, 120.000],
    ["M9", 228.260, 122.000],
    ["M9", 228.260, 124.000],
    ["M9", 228.260, 126.000],
    ["M9", 228.260, 128.000],
    ["M9", 228.260, 130.000],
    ["M9", 228.260, 132.000],
    ["M9", 222.860, 118.000],
    ["M9", 222.860, 120.000],
    ["M9", 222.860, 122.000],
    ["M9", 222.860, 124.000],
    ["M9", 222.860, 126.000],
    ["M9", 222.860, 128.000],
    ["M9", 222.860, 130.000],
    ["M9", 222.860, 132.000],
    ["M9", 217.460, 118.000],
    ["M9", 217.460, 120.000],
    ["M9", 217.460, 122.000],
    ["M9", 217.460, 124.000],
    ["M9", 217.460, 126.000],
    ["M9", 217.460, 128.000],
    ["M9", 217.460, 130.000],
    ["M9", 217.460, 132.000],
    ["M9", 228.260, 168.000],
    ["M9", 228.260, 170.000],
    ["M9", 228.260, 172.000],
    ["M9", 228.260, 174.000],
    ["M9", 228.260, 176.000],
    ["M9", 222.860, 168.000],
    ["M9", 222.860, 170.000],
    ["M9", 222.860, 172.000],
    ["M9", 222.860, 174.000],
    ["M9", 222.860, 176.000],
    ["M9", 217.460, 168.000],
    ["M9", 217.460, 170.000],
    ["M9", 217.460, 172.000],
    ["M9", 217.460, 174.000],
    ["M9", 217.460, 176.000],
]
sources.VSS = [
    ["M9", 52.760, 18.000],
    ["M9", 52.760, 20.000],
    ["M9", 52.760, 22.000],
    ["M9", 52.760, 24.000],
    ["M9", 52.760, 26.000],
    ["M9", 52.760, 28.000],
    ["M9", 52.760, 30.000],
    ["M9", 52.760, 32.000],
    ["M9", 47.360, 18.000],
    ["M9", 47.360, 20.000],
    ["M9", 47.360, 22.000],
    ["M9", 47.360, 24.000],
    ["M9", 47.360, 26.000],
    ["M9", 47.360, 28.000],
    ["M9", 47.360, 30.000],
    ["M9", 47.360, 32.000],
    ["M9", 52.760, 68.000],
    ["M9", 52.760, 70.000],
    ["M9", 52.760, 72.000],
    ["M9", 52.760, 74.000],
    ["M9", 52.760, 76.000],
    ["M9", 52.760, 78.000],
    ["M9", 52.760, 80.000],
    ["M9", 52.760, 82.000],
    ["M9", 47.360, 68.000],
    ["M9", 47.360, 70.000],
    ["M9", 47.360, 72.000],
    ["M9", 47.360, 74.000],
    ["M9", 47.360, 76.000],
    ["M9", 47.360, 78.000],
    ["M9", 47.360, 80.000],
    ["M9", 47.360, 82.000],
    ["M9", 52.760, 118.000],
    ["M9", 52.760, 120.000],
    ["M9", 52.760, 122.000],
    ["M9", 52.760, 124.000],
    ["M9", 52.760, 126.000],
    ["M9", 52.760, 128.000],
    ["M9", 52.760, 130.000],
    ["M9", 52.760, 132.000],
    ["M9", 47.360, 118.000],
    ["M9", 47.360, 120.000],
    ["M9", 47.360, 122.000],
    ["M9", 47.360, 124.000],
    ["M9", 47.360, 126.000],
    ["M9", 47.360, 128.000],
    ["M9", 47.360, 130.000],
    ["M9", 47.360, 132.000],
    ["M9", 52.760, 168.000],
    ["M9", 52.760, 170.000],
    ["M9", 52.760, 172.000],
    ["M9", 52.760, 174.000],
    ["M9", 52.760, 176.000],
    ["M9", 47.360, 168.000],
    ["M9", 47.360, 170.000],
    ["M9", 47.360, 172.000],
    ["M9", 47.360, 174.000],
    ["M9", 47.360, 176.000],
    ["M9", 106.760, 18.000],
    ["M9", 106.760, 20.000],
    ["M9", 106.760, 22.000],
    ["M9", 106.760, 24.000],
    ["M9", 106.760, 26.000],
    ["M9", 106.760, 28.000],
    ["M9", 106.760, 30.000],
    ["M9", 106.760, 32.000],
    ["M9", 101.360, 18.000],
    ["M9", 101.360, 20.000],
    ["M9", 101.360, 22.000],
    ["M9", 101.360, 24.000],
    ["M9", 101.360, 26.000],
    ["M9", 101.360, 28.000],
    ["M9", 101.360, 30.000],
    ["M9", 101.360, 32.000],
    ["M9", 95.960, 18.000],
    ["M9", 95.960, 20.000],
    ["M9", 95.960, 22.000],
    ["M9", 95.960, 24.000],
    ["M9", 95.960, 26.000],
    ["M9", 95.960, 28.000],
    ["M9", 95.960, 30.000],
    ["M9", 95.960, 32.000],
    ["M9", 106.760, 68.000],
    ["M9", 106.760, 70.000],
    ["M9", 106.760, 72.000],
    ["M9", 106.760, 74.000],
    ["M9", 106.760, 76.000],
    ["M9", 106.760, 78.000],
    ["M9", 106.760, 80.000],
    ["M9", 106.760, 82.000],
    ["M9", 101.360, 68.000],
    ["M9", 101.360, 70.000],
    ["M9", 101.360, 72.000],
    ["M9", 101.360, 74.000],
    ["M9", 101.360, 76.000],
    ["M9", 101.360, 78.000],
    ["M9", 101.360, 80.000],
    ["M9", 101.360, 82.000],
    ["M9", 95.960, 68.000],
    ["M9", 95.960, 70.000],
    ["M9", 95.960, 72.000],
    ["M9", 95.960, 74.000],
    ["M9", 95.960, 76.000],
    ["M9", 95.960, 78.000],
    ["M9", 95.960, 80.000],
    ["M9", 95.960, 82.000],
    ["M9", 106.760, 118.000],
    ["M9", 106.760, 120.000],
    ["M9", 106.760, 122.000],
    ["M9", 106.760, 124.000],
    ["M9", 106.760, 126.000],
    ["M9", 106.760, 128.000],
    ["M9", 106.760, 130.000],
    ["M9", 106.760, 132.000],
    ["M9", 101.360, 118.000],
    ["M9", 101.360, 120.000],
    ["M9", 101.360, 122.000],
    ["M9", 101.360, 124.000],
    ["M9", 101.360, 126.000],
    ["M9", 101.360, 128.000],
    ["M9", 101.360, 130.000],
    ["M9", 101.360, 132.000],
    ["M9", 95.960, 118.000],
    ["M9", 95.960, 120.000],
    ["M9", 95.960, 122.000],
    ["M9", 95.960, 124.000],
    ["M9", 95.960, 126.000],
    ["M9", 95.960, 128.000],
    ["M9", 95.960, 130.000],
    ["M9", 95.960, 132.000],
    ["M9", 106.760, 168.000],
    ["M9", 106.760, 170.000],
    ["M9", 106.760, 172.000],
    ["M9", 106.760, 174.000],
    ["M9", 106.760, 176.000],
    ["M9", 101.360, 168.000],
    ["M9", 101.360, 170.000],
    ["M9", 101.360, 172.000],
    ["M9", 101.360, 174.000],
    ["M9", 101.360, 176.000],
    ["M9", 95.960, 168.000],
    ["M9", 95.960, 170.000],
    ["M9", 95.960, 172.000],
    ["M9", 95.960, 174.000],
    ["M9", 95.960, 176.000],
    ["M9", 155.360, 18.000],
    ["M9", 155.360, 20.000],
    ["M9", 155.360, 22.000],
    ["M9", 155.360, 24.000],
    ["M9", 155.360, 26.000],
    ["M9", 155.360, 28.000],
    ["M9", 155.360, 30.000],
    ["M9", 155.360, 32.000],
    ["M9", 149.960, 18.000],
    ["M9", 149.960, 20.000],
    ["M9", 149.960, 22.000],
    ["M9", 149.960, 24.000],
    ["M9", 149.960, 26.000],
    ["M9", 149.960, 28.000],
    ["M9", 149.960, 30.000],
    ["M9", 149.960, 32.000],
    ["M9", 144.560, 18.000],
    ["M9", 144.560, 20.000],
    ["M9", 144.560, 22.000],
    ["M9", 144.560, 24.000],
    ["M9", 144.560, 26.000],
    ["M9", 144.560, 28.000],
    ["M9", 144.560, 30.000],
    ["M9", 144.560, 32.000],
    ["M9", 155.360, 68.000],
    ["M9", 155.360, 70.000],
    ["M9", 155.360, 72.000],
    ["M9", 155.360, 74.000],
    ["M9", 155.360, 76.000],
    ["M9", 155.360, 78.000],
    ["M9", 155.360, 80.000],
    ["M9", 155.360, 82.000],
    ["M9", 149.960, 68.000],
    ["M9", 149.960, 70.000],
    ["M9", 149.960, 72.000],
    ["M9", 149.960, 74.000],
    ["M9", 149.960, 76.000],
    ["M9", 149.960, 78.000],
    ["M9", 149.960, 80.000],
    ["M9", 149.960, 82.000],
    ["M9", 144.560, 68.000],
    ["M9", 144.560, 70.000],
    ["M9", 144.560, 72.000],
    ["M9", 144.560, 74.000],
    ["M9", 144.560, 76.000],
    ["M9", 144.560, 78.000],
    ["M9", 144.560, 80.000],
    ["M9", 144.560, 82.000],
    ["M9", 155.360, 118.000],
    ["M9", 155.360, 120.000],
    ["M9", 155.360, 122.000],
    ["M9", 155.360, 124.000],
    ["M9", 155.360, 126.000],
    ["M9", 155.360, 128.000],
    ["M9", 155.360, 130.000],
    ["M9", 155.360, 132.000],
    ["M9", 149.960, 118.000],
    ["M9", 149.960, 120.000],
    ["M9", 149.960, 122.000],
    ["M9", 149.960, 124.000],
    ["M9", 149.960, 126.000],
    ["M9", 149.960, 128.000],
    ["M9", 149.960, 130.000],
    ["M9", 149.960, 132.000],
    ["M9", 144.560, 118.000],
    ["M9", 144.560, 120.000],
    ["M9", 144.560, 122.000],
    ["M9", 144.560, 124.000],
    ["M9", 144.560, 126.000],
    ["M9", 144.560, 128.000],
    ["M9", 144.560, 130.000],
    ["M9", 144.560, 132.000],
    ["M9", 155.360, 168.000],
    ["M9", 155.360, 170.000],
    ["M9", 155.360, 172.000],
    ["M9", 155.360, 174.000],
    ["M9", 155.360, 176.000],
    ["M9", 149.960, 168.000],
    ["M9", 149.960, 170.000],
    ["M9", 149.960, 172.000],
    ["M9", 149.960, 174.000],
    ["M9", 149.960, 176.000],
    ["M9", 144.560, 168.000],
    ["M9", 144.560, 170.000],
    ["M9", 144.560, 172.000],
    ["M9", 144.560, 174.000],
    ["M9", 144.560, 176.000],
    ["M9", 203.960, 18.000],
    ["M9", 203.960, 20.000],
    ["M9", 203.960, 22.000],
    ["M9", 203.960, 24.000],
    ["M9", 203.960, 26.000],
    ["M9", 203.960, 28.000],
    ["M9", 203.960, 30.000],
    ["M9", 203.960, 32.000],
    ["M9", 198.560, 18.000],
    ["M9", 198.560, 20.000],
    ["M9", 198.560, 22.000],
    ["M9", 198.560, 24.000],
    ["M9", 198.560, 26.000],
    ["M9", 198.560, 28.000],
    ["M9", 198.560, 30.000],
    ["M9", 198.560, 32.000],
    ["M9", 193.160, 18.000],
    ["M9", 193.160, 20.000],
    ["M9", 193.160, 22.000],
    ["M9", 193.160, 24.000],
    ["M9", 193.160, 26.000],
    ["M9", 193.160, 28.000],
    ["M9", 193.160, 30.000],
    ["M9", 193.160, 32.000],
    ["M9", 203.960, 68.000],
    ["M9", 203.960, 70.000],
    ["M9", 203.960, 72.000],
    ["M9", 203.960, 74.000],
    ["M9", 203.960, 76.000],
    ["M9", 203.960, 78.000],
    ["M9", 203.960, 80.000],
    ["M9", 203.960, 82.000],
    ["M9", 198.560, 68.000],
    ["M9", 198.560, 70.000],
    ["M9", 198.560, 72.000],
    ["M9", 198.560, 74.000],
    ["M9", 198.560, 76.000],
    ["M9", 198.560, 78.000],
    ["M9", 198.560, 80.000],
    ["M9", 198.560, 82.000],
    ["M9", 193.160, 68.000],
    ["M9", 193.160, 70.000],
    ["M9", 193.160, 72.000],
    ["M9", 193.160, 74.000],
    ["M9", 193.160, 76.000],
    ["M9", 193.160, 78.000],
    ["M9", 193.160, 80.000],
    ["M9", 193.160, 82.000],
    ["M9", 203.960, 118.000],
    ["M9", 203.960, 120.000],
    ["M9", 203.960, 122.000],
    ["M9", 203.960, 124.000],
    ["M9", 203.960, 126.000],
    ["M9", 203.960, 128.000],
    ["M9", 203.960, 130.000],
    ["M9", 203.960, 132.000],
    ["M9", 198.560, 118.000],
    ["M9", 198.560, 120.000],
    ["M9", 198.560, 122.000],
    ["M9", 198.560, 124.000],
    ["M9", 198.560, 126.000],
    ["M9", 198.560, 128.000],
    ["M9", 198.560, 130.000],
    ["M9", 198.560, 132.000],
    ["M9", 193.160, 118.000],
    ["M9", 193.160, 120.000],
    ["M9", 193.160, 122.000],
    ["M9", 193.160, 124.000],
    ["M9", 193.160, 126.000],
    ["M9", 193.160, 128.000],
    ["M9", 193.160, 130.000],
    ["M9", 193.160, 132.000],
    ["M9", 203.960, 168.000],
    ["M9", 203.960, 170.000],
    ["M9", 203.960, 172.000],
    ["M9", 203.960, 174.000],
    ["M9", 203.960, 176.000],
    ["M9", 198.560, 168.000],
    ["M9", 198.560, 170.000],
    ["M9", 198.560, 172.000],
    ["M9", 198.560, 174.000],
    ["M9", 198.560, 176.000],
    ["M9", 193.160, 168.000],
    ["M9", 193.160, 170.000],
    ["M9", 193.160, 172.000],
    ["M9", 193.160, 174.000],
    ["M9", 193.160, 176.000],
]
