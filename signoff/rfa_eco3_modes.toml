# ----------------------------------------------------------------------------
# rfa_eco3_modes.toml
# Timed modes from ECO 3
# ----------------------------------------------------------------------------

# ============================================================================
# Modes
# ============================================================================

# Functional: test_mode 0, scan_en 0
[[mode]]
name = "func"
sdc  = ["constraints/rfa_func.sdc"]

# Scan shift: test_mode 1, scan_en 1, every domain on tck_scan
[[mode]]
name = "shift"
sdc  = ["constraints/rfa_shift.sdc"]

# At-speed capture: test_mode 1, scan_en timed from its fall to every SE
# pin, two PLL pulses per fast domain
[[mode]]
name = "capture"
sdc  = ["constraints/rfa_capture_eco3.sdc"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_line_n", "rst_core_n", "rst_cfg_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so each reset port is a pattern input of its domain that the tester changes only in shift cycles"
