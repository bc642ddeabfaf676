# ----------------------------------------------------------------------------
# ember_cp.power.toml   Supply feed points, written by flow/power_sources.tcl
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
    ["M9", 20.360, 25.000],
    ["M9", 20.360, 75.000],
    ["M9", 20.360, 125.000],
    ["M9", 20.360, 175.000],
    ["M9", 74.360, 25.000],
    ["M9", 74.360, 75.000],
    ["M9", 74.360, 125.000],
    ["M9", 74.360, 175.000],
    ["M9", 128.360, 25.000],
    ["M9", 128.360, 75.000],
    ["M9", 128.360, 125.000],
    ["M9", 128.360, 175.000],
    ["M9", 171.560, 25.000],
    ["M9", 171.560, 75.000],
    ["M9", 171.560, 125.000],
    ["M9", 171.560, 175.000],
    ["M9", 225.560, 25.000],
    ["M9", 225.560, 75.000],
    ["M9", 225.560, 125.000],
    ["M9", 225.560, 175.000],
]
sources.VSS = [
    ["M9", 47.360, 25.000],
    ["M9", 47.360, 75.000],
    ["M9", 47.360, 125.000],
    ["M9", 47.360, 175.000],
    ["M9", 101.360, 25.000],
    ["M9", 101.360, 75.000],
    ["M9", 101.360, 125.000],
    ["M9", 101.360, 175.000],
    ["M9", 155.360, 25.000],
    ["M9", 155.360, 75.000],
    ["M9", 155.360, 125.000],
    ["M9", 155.360, 175.000],
    ["M9", 198.560, 25.000],
    ["M9", 198.560, 75.000],
    ["M9", 198.560, 125.000],
    ["M9", 198.560, 175.000],
]
