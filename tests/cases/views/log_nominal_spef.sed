s/^\([a-z]*: reading .*dbd_top\)_ff\.spef$/\1_tt.spef/
