# A bad input for the floorplan check's scan chain rules: the buffers at both ends of chain 0 (the one that
# scan_in[0] drives and the one that drives scan_out[0]) become single inverters, so the chain's ends are inverted.
# The check follows buffers and pairs of inverters only, so it must report that scan_in[0] does not reach the first
# flop and that scan_out[0] is not driven from the last one. Reads the DEF twice: awk -f THIS X.def X.def
NR == FNR {
  if ($2 == "scan_in[0]" && $3 == "(" && $4 == "PIN") first = $8
  if ($2 == "scan_out[0]" && $3 == "(" && $4 == "PIN") last = $8
  next
}
FNR == 1 && (first == "" || last == "") { print "no buffer found at the ends of chain 0" > "/dev/stderr"; exit 1 }
($2 == first || $2 == last) && $3 ~ /^sky130_fd_sc_hd__buf_/ { sub(/sky130_fd_sc_hd__buf_[0-9]+/, "sky130_fd_sc_hd__inv_2"); inverted++ }
{ gsub("\\( " first " X \\)", "( " first " Y )"); gsub("\\( " last " X \\)", "( " last " Y )"); print }
END { if (inverted != 2) { print "inverted " inverted + 0 " buffers, not 2" > "/dev/stderr"; exit 1 } }
