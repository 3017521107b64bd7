/^ *SDFH[^ ]* \\u_compute_in\.pass_be\[16\]\$_DFF_P_ /,/\.SI(/s/\.SI([^)]*)/.SI()/
