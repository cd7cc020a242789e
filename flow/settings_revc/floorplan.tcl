# outline: revision A's core, so that revision C keeps its outline, keep-out, pins, grid and feed points whatever
# its own cells would give
set core_size {2255.38 2706.40}
