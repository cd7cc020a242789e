# outline: revision A's core, so that the derivative is a drop-in for its outline, keep-out, pins, grid and feed
# points; its own cells would now give a core 2.3 um wider
set core_size {2255.38 2706.40}
