0,/^Startpoint: /s/^Startpoint: [^ ]*/Startpoint: u_absent.start_reg/
