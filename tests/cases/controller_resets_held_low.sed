# ----------------------------------------------------------------------------
# controller_resets_held_low.sed
# Reset ports held low through test mode
# ----------------------------------------------------------------------------
/\/\/ test mode entry/,/\/\/ at-speed bits/s/drive_resets(1'b1)/drive_resets(1'b0)/
