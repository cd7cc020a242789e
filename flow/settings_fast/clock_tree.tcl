# At 9.765 ns the extracted wires took up to 0.18 ns more than the global route's estimate from a port path
# that the repair had left at its 0.1 ns margin, so the grade's repair aims 0.3 ns further.
set setup_margin 0.3
