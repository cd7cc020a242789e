# the tracker loop must keep 0.4 ns at ss for a later change on it
set tracker_margin 0.4
