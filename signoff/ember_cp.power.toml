# ----------------------------------------------------------------------------
# ember_cp.power.toml   Supply feed points, written by flow/power_sources.tcl
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
    ["M9", 31.160, 18.000],
    ["M9", 31.160, 20.000],
    ["M9", 31.160, 22.000],
    ["M9", 31.160, 24.000],
    ["M9", 31.160, 26.000],
    ["M9", 31.160, 28.000],
    ["M9", 31.160, 30.000],
    ["M9", 31.160, 32.000],
    ["M9", 20.360, 18.000],
    ["M9", 20.360, 20.000],
    ["M9", 20.360, 22.000],
    ["M9", 20.360, 24.000],
    ["M9", 20.360, 26.000],
    ["M9", 20.360, 28.000],
    ["M9", 20.360, 30.000],
    ["M9", 20.360, 32.000],
    ["M9", 31.160, 68.000],
    ["M9", 31.160, 70.000],
    ["M9", 31.160, 72.000],
    ["M9", 31.160, 74.000],
    ["M9", 31.160, 76.000],
    ["M9", 31.160, 78.000],
    ["M9", 31.160, 80.000],
    ["M9", 31.160, 82.000],
    ["M9", 20.360, 68.000],
    ["M9", 20.360, 70.000],
    ["M9", 20.360, 72.000],
    ["M9", 20.360, 74.000],
    ["M9", 20.360, 76.000],
    ["M9", 20.360, 78.000],
    ["M9", 20.360, 80.000],
    ["M9", 20.360, 82.000],
    ["M9", 31.160, 118.000],
    ["M9", 31.160, 120.000],
    ["M9", 31.160, 122.000],
    ["M9", 31.160, 124.000],
    ["M9", 31.160, 126.000],
    ["M9", 31.160, 128.000],
    ["M9", 31.160, 130.000],
    ["M9", 31.160, 132.000],
    ["M9", 20.360, 118.000],
    ["M9", 20.360, 120.000],
    ["M9", 20.360, 122.000],
    ["M9", 20.360, 124.000],
    ["M9", 20.360, 126.000],
    ["M9", 20.360, 128.000],
    ["M9", 20.360, 130.000],
    ["M9", 20.360, 132.000],
    ["M9", 31.160, 168.000],
    ["M9", 31.160, 170.000],
    ["M9", 31.160, 172.000],
    ["M9", 31.160, 174.000],
    ["M9", 31.160, 176.000],
    ["M9", 20.360, 168.000],
    ["M9", 20.360, 170.000],
    ["M9", 20.360, 172.000],
    ["M9", 20.360, 174.000],
    ["M9", 20.360, 176.000],
    ["M9", 74.360, 18.000],
    ["M9", 74.360, 20.000],
    ["M9", 74.360, 22.000],
    ["M9", 74.360, 24.000],
    ["M9", 74.360, 26.000],
    ["M9", 74.360, 28.000],
    ["M9", 74.360, 30.000],
    ["M9", 74.360, 32.000],
    ["M9", 74.360, 68.000],
    ["M9", 74.360, 70.000],
    ["M9", 74.360, 72.000],
    ["M9", 74.360, 74.000],
    ["M9", 74.360, 76.000],
    ["M9", 74.360, 78.000],
    ["M9", 74.360, 80.000],
    ["M9", 74.360, 82.000],
    ["M9", 74.360, 118.000],
    ["M9", 74.360, 120.000],
    ["M9", 74.360, 122.000],
    ["M9", 74.360, 124.000],
    ["M9", 74.360, 126.000],
    ["M9", 74.360, 128.000],
    ["M9", 74.360, 130.000],
    ["M9", 74.360, 132.000],
    ["M9", 74.360, 168.000],
    ["M9", 74.360, 170.000],
    ["M9", 74.360, 172.000],
    ["M9", 74.360, 174.000],
    ["M9", 74.360, 176.000],
    ["M9", 128.360, 18.000],
    ["M9", 128.360, 20.000],
    ["M9", 128.360, 22.000],
    ["M9", 128.360, 24.000],
    ["M9", 128.360, 26.000],
    ["M9", 128.360, 28.000],
    ["M9", 128.360, 30.000],
    ["M9", 128.360, 32.000],
    ["M9", 117.560, 18.000],
    ["M9", 117.560, 20.000],
    ["M9", 117.560, 22.000],
    ["M9", 117.560, 24.000],
    ["M9", 117.560, 26.000],
    ["M9", 117.560, 28.000],
    ["M9", 117.560, 30.000],
    ["M9", 117.560, 32.000],
    ["M9", 128.360, 68.000],
    ["M9", 128.360, 70.000],
    ["M9", 128.360, 72.000],
    ["M9", 128.360, 74.000],
    ["M9", 128.360, 76.000],
    ["M9", 128.360, 78.000],
    ["M9", 128.360, 80.000],
    ["M9", 128.360, 82.000],
    ["M9", 117.560, 68.000],
    ["M9", 117.560, 70.000],
    ["M9", 117.560, 72.000],
    ["M9", 117.560, 74.000],
    ["M9", 117.560, 76.000],
    ["M9", 117.560, 78.000],
    ["M9", 117.560, 80.000],
    ["M9", 117.560, 82.000],
    ["M9", 128.360, 118.000],
    ["M9", 128.360, 120.000],
    ["M9", 128.360, 122.000],
    ["M9", 128.360, 124.000],
    ["M9", 128.360, 126.000],
    ["M9", 128.360, 128.000],
    ["M9", 128.360, 130.000],
    ["M9", 128.360, 132.000],
    ["M9", 117.560, 118.000],
    ["M9", 117.560, 120.000],
    ["M9", 117.560, 122.000],
    ["M9", 117.560, 124.000],
    ["M9", 117.560, 126.000],
    ["M9", 117.560, 128.000],
    ["M9", 117.560, 130.000],
    ["M9", 117.560, 132.000],
    ["M9", 128.360, 168.000],
    ["M9", 128.360, 170.000],
    ["M9", 128.360, 172.000],
    ["M9", 128.360, 174.000],
    ["M9", 128.360, 176.000],
    ["M9", 117.560, 168.000],
    ["M9", 117.560, 170.000],
    ["M9", 117.560, 172.000],
    ["M9", 117.560, 174.000],
    ["M9", 117.560, 176.000],
    ["M9", 182.360, 18.000],
    ["M9", 182.360, 20.000],
    ["M9", 182.360, 22.000],
    ["M9", 182.360, 24.000],
    ["M9", 182.360, 26.000],
    ["M9", 182.360, 28.000],
    ["M9", 182.360, 30.000],
    ["M9", 182.360, 32.000],
    ["M9", 171.560, 18.000],
    ["M9", 171.560, 20.000],
    ["M9", 171.560, 22.000],
    ["M9", 171.560, 24.000],
    ["M9", 171.560, 26.000],
    ["M9", 171.560, 28.000],
    ["M9", 171.560, 30.000],
    ["M9", 171.560, 32.000],
    ["M9", 182.360, 68.000],
    ["M9", 182.360, 70.000],
    ["M9", 182.360, 72.000],
    ["M9", 182.360, 74.000],
    ["M9", 182.360, 76.000],
    ["M9", 182.360, 78.000],
    ["M9", 182.360, 80.000],
    ["M9", 182.360, 82.000],
    ["M9", 171.560, 68.000],
    ["M9", 171.560, 70.000],
    ["M9", 171.560, 72.000],
    ["M9", 171.560, 74.000],
    ["M9", 171.560, 76.000],
    ["M9", 171.560, 78.000],
    ["M9", 171.560, 80.000],
    ["M9", 171.560, 82.000],
    ["M9", 182.360, 118.000],
    ["M9", 182.360, 120.000],
    ["M9", 182.360, 122.000],
    ["M9", 182.360, 124.000],
    ["M9", 182.360, 126.000],
    ["M9", 182.360, 128.000],
    ["M9", 182.360, 130.000],
    ["M9", 182.360, 132.000],
    ["M9", 171.560, 118.000],
    ["M9", 171.560, 120.000],
    ["M9", 171.560, 122.000],
    ["M9", 171.560, 124.000],
    ["M9", 171.560, 126.000],
    ["M9", 171.560, 128.000],
    ["M9", 171.560, 130.000],
    ["M9", 171.560, 132.000],
    ["M9", 182.360, 168.000],
    ["M9", 182.360, 170.000],
    ["M9", 182.360, 172.000],
    ["M9", 182.360, 174.000],
    ["M9", 182.360, 176.000],
    ["M9", 171.560, 168.000],
    ["M9", 171.560, 170.000],
    ["M9", 171.560, 172.000],
    ["M9", 171.560, 174.000],
    ["M9", 171.560, 176.000],
    ["M9", 225.560, 18.000],
    ["M9", 225.560, 20.000],
    ["M9", 225.560, 22.000],
    ["M9", 225.560, 24.000],
    ["M9", 225.560, 26.000],
    ["M9", 225.560, 28.000],
    ["M9", 225.560, 30.000],
    ["M9", 225.560, 32.000],
    ["M9", 225.560, 68.000],
    ["M9", 225.560, 70.000],
    ["M9", 225.560, 72.000],
    ["M9", 225.560, 74.000],
    ["M9", 225.560, 76.000],
    ["M9", 225.560, 78.000],
    ["M9", 225.560, 80.000],
    ["M9", 225.560, 82.000],
    ["M9", 225.560, 118.000],
    ["M9", 225.560, 120.000],
    ["M9", 225.560, 122.000],
    ["M9", 225.560, 124.000],
    ["M9", 225.560, 126.000],
    ["M9", 225.560, 128.000],
    ["M9", 225.560, 130.000],
    ["M9", 225.560, 132.000],
    ["M9", 225.560, 168.000],
    ["M9", 225.560, 170.000],
    ["M9", 225.560, 172.000],
    ["M9", 225.560, 174.000],
    ["M9", 225.560, 176.000],
]
sources.VSS = [
    ["M9", 47.360, 18.000],
    ["M9", 47.360, 20.000],
    ["M9", 47.360, 22.000],
    ["M9", 47.360, 24.000],
    ["M9", 47.360, 26.000],
    ["M9", 47.360, 28.000],
    ["M9", 47.360, 30.000],
    ["M9", 47.360, 32.000],
    ["M9", 47.360, 68.000],
    ["M9", 47.360, 70.000],
    ["M9", 47.360, 72.000],
    ["M9", 47.360, 74.000],
    ["M9", 47.360, 76.000],
    ["M9", 47.360, 78.000],
    ["M9", 47.360, 80.000],
    ["M9", 47.360, 82.000],
    ["M9", 47.360, 118.000],
    ["M9", 47.360, 120.000],
    ["M9", 47.360, 122.000],
    ["M9", 47.360, 124.000],
    ["M9", 47.360, 126.000],
    ["M9", 47.360, 128.000],
    ["M9", 47.360, 130.000],
    ["M9", 47.360, 132.000],
    ["M9", 47.360, 168.000],
    ["M9", 47.360, 170.000],
    ["M9", 47.360, 172.000],
    ["M9", 47.360, 174.000],
    ["M9", 47.360, 176.000],
    ["M9", 101.360, 18.000],
    ["M9", 101.360, 20.000],
    ["M9", 101.360, 22.000],
    ["M9", 101.360, 24.000],
    ["M9", 101.360, 26.000],
    ["M9", 101.360, 28.000],
    ["M9", 101.360, 30.000],
    ["M9", 101.360, 32.000],
    ["M9", 101.360, 68.000],
    ["M9", 101.360, 70.000],
    ["M9", 101.360, 72.000],
    ["M9", 101.360, 74.000],
    ["M9", 101.360, 76.000],
    ["M9", 101.360, 78.000],
    ["M9", 101.360, 80.000],
    ["M9", 101.360, 82.000],
    ["M9", 101.360, 118.000],
    ["M9", 101.360, 120.000],
    ["M9", 101.360, 122.000],
    ["M9", 101.360, 124.000],
    ["M9", 101.360, 126.000],
    ["M9", 101.360, 128.000],
    ["M9", 101.360, 130.000],
    ["M9", 101.360, 132.000],
    ["M9", 101.360, 168.000],
    ["M9", 101.360, 170.000],
    ["M9", 101.360, 172.000],
    ["M9", 101.360, 174.000],
    ["M9", 101.360, 176.000],
    ["M9", 155.360, 18.000],
    ["M9", 155.360, 20.000],
    ["M9", 155.360, 22.000],
    ["M9", 155.360, 24.000],
    ["M9", 155.360, 26.000],
    ["M9", 155.360, 28.000],
    ["M9", 155.360, 30.000],
    ["M9", 155.360, 32.000],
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
    ["M9", 144.560, 168.000],
    ["M9", 144.560, 170.000],
    ["M9", 144.560, 172.000],
    ["M9", 144.560, 174.000],
    ["M9", 144.560, 176.000],
    ["M9", 198.560, 18.000],
    ["M9", 198.560, 20.000],
    ["M9", 198.560, 22.000],
    ["M9", 198.560, 24.000],
    ["M9", 198.560, 26.000],
    ["M9", 198.560, 28.000],
    ["M9", 198.560, 30.000],
    ["M9", 198.560, 32.000],
    ["M9", 198.560, 68.000],
    ["M9", 198.560, 70.000],
    ["M9", 198.560, 72.000],
    ["M9", 198.560, 74.000],
    ["M9", 198.560, 76.000],
    ["M9", 198.560, 78.000],
    ["M9", 198.560, 80.000],
    ["M9", 198.560, 82.000],
    ["M9", 198.560, 118.000],
    ["M9", 198.560, 120.000],
    ["M9", 198.560, 122.000],
    ["M9", 198.560, 124.000],
    ["M9", 198.560, 126.000],
    ["M9", 198.560, 128.000],
    ["M9", 198.560, 130.000],
    ["M9", 198.560, 132.000],
    ["M9", 198.560, 168.000],
    ["M9", 198.560, 170.000],
    ["M9", 198.560, 172.000],
    ["M9", 198.560, 174.000],
    ["M9", 198.560, 176.000],
]
