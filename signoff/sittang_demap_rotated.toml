include = "signoff/sittang_demap.toml"

# ROTATED 256-QAM WORKLOAD
# The sign-off workload is 64-QAM full search, where the transform and the line search stand
# idle, so the power of the weighted rotated 256-QAM run is measured by this configuration.
[power]
workload = "test=weighted"

# Release 1.0 gave 65.778 mW on this run; release 1.1 must be at least 15% lower.
[[goal]]
figure = "power_mw"
max = 55.91
