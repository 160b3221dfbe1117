s/^corner_parasitics dbd_top_ff\.spef$/corner_parasitics dbd_top_tt.spef/
