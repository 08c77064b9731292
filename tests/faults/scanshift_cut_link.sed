# deliberate test bug: the scan input of blk_cwords_q[1] in the partition is tied low, which cuts one link of a partition chain
/^ SDFHx[0-9]_ASAP7_75t_[A-Z]* \\blk_cwords_q\[1\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
