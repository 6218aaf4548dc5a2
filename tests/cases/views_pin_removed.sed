# ============================================================================
# views_pin_removed.sed : cmd_valid and the clock taken out of views
# ============================================================================
/^  PIN cmd_valid$/,/^  END cmd_valid$/d
/^    pin("cmd_valid") {$/,/^    }$/d
/^create_clock /d
