# outline: revision A's core, so that the grade is a drop-in for its outline, keep-out, pins, grid and feed points
set core_size {2255.38 2706.40}
