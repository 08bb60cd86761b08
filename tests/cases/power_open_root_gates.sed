# Deliberate fault: the root gate of each partition and top unit held open, so the whole tree below it toggles at idle.
/ICGx1_ASAP7_75t_R \\[^ ]*\.u_icg /s/\.ENA([^)]*)/.ENA(1'b1)/
