# ----------------------------------------------------------------------------
# rfa_modes.toml
# Timed modes of releases 1.1 to 1.3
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

# At-speed capture: test_mode 1, scan_en 0, two PLL pulses per fast domain
[[mode]]
name = "capture"
sdc  = ["constraints/rfa_capture.sdc"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_line_n", "rst_core_n", "rst_cfg_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers and the tester changes the reset ports only in shift cycles"
