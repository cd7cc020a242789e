# nets of revision B that revision C's spare logic taps, as functions of registers and ports
core_reset = ({scan_mode} & !{rst_n}) | (!{scan_mode} & {u_core_reset.second_stage})
axi_reset = ({scan_mode} & !{s_axi_aresetn}) | (!{scan_mode} & {u_axi_reset.second_stage})
take = {u_back.u_report_link.head_valid} & {mac_ready}
aw_block = !({u_axi.aw_word[10]} | {u_axi.aw_word[9]} | {u_axi.aw_word[8]} | {u_axi.aw_word[7]} | {u_axi.aw_word[6]} | {u_axi.aw_word[5]} | {u_axi.aw_word[4]} | {u_axi.aw_word[3]} | {u_axi.aw_word[2]})
ar_block = !({u_axi.ar_word[10]} | {u_axi.ar_word[9]} | {u_axi.ar_word[8]} | {u_axi.ar_word[7]} | {u_axi.ar_word[6]} | {u_axi.ar_word[5]} | {u_axi.ar_word[4]} | {u_axi.ar_word[3]} | {u_axi.ar_word[2]})
write_register = {u_axi.aw_full} & {u_axi.w_full} & !{u_axi.s_axi_bvalid} & !{u_axi.write_memory} & !{u_axi.aw_word[10]}
read_register = {u_axi.ar_full} & !{u_axi.s_axi_rvalid} & !{u_axi.read_memory} & !{u_axi.read_wait} & !{u_axi.read_capture} & !{u_axi.ar_word[10]}
enable_write = {write_register} & {aw_block} & {u_axi.aw_word[1]} & {u_axi.aw_word[0]} & {u_axi.w_strb[0]}
status_write = {write_register} & {aw_block} & {u_axi.aw_word[1]} & !{u_axi.aw_word[0]} & {u_axi.w_strb[0]}
enable_write_any = {write_register} & {aw_block} & {u_axi.aw_word[1]} & {u_axi.aw_word[0]}
status_write_any = {write_register} & {aw_block} & {u_axi.aw_word[1]} & !{u_axi.aw_word[0]}
status_address = {aw_block} & {u_axi.aw_word[1]} & !{u_axi.aw_word[0]}
enable_address = {aw_block} & {u_axi.aw_word[1]} & {u_axi.aw_word[0]}
status_read = {read_register} & {ar_block} & {u_axi.ar_word[1]} & !{u_axi.ar_word[0]}
enable_read = {read_register} & {ar_block} & {u_axi.ar_word[1]} & {u_axi.ar_word[0]}
status_selected = {ar_block} & {u_axi.ar_word[1]} & !{u_axi.ar_word[0]}
enable_selected = {ar_block} & {u_axi.ar_word[1]} & {u_axi.ar_word[0]}
enable_write_or_reset = {axi_reset} | {enable_write}
status_write_or_reset = {axi_reset} | {status_write}
irq_selected = {ar_block} & {u_axi.ar_word[1]}
irq_read = {read_register} & {ar_block} & {u_axi.ar_word[1]}
irq_address = {aw_block} & {u_axi.aw_word[1]}
irq_write = {write_register} & {aw_block} & {u_axi.aw_word[1]} & {u_axi.w_strb[0]}
irq_write_any = {write_register} & {aw_block} & {u_axi.aw_word[1]}
aw_low_block = !({u_axi.aw_word[9]} | {u_axi.aw_word[8]} | {u_axi.aw_word[7]} | {u_axi.aw_word[6]} | {u_axi.aw_word[5]} | {u_axi.aw_word[4]} | {u_axi.aw_word[3]} | {u_axi.aw_word[2]})
ar_low_block = !({u_axi.ar_word[9]} | {u_axi.ar_word[8]} | {u_axi.ar_word[7]} | {u_axi.ar_word[6]} | {u_axi.ar_word[5]} | {u_axi.ar_word[4]} | {u_axi.ar_word[3]} | {u_axi.ar_word[2]})
ar_mid_block = !({u_axi.ar_word[9]} | {u_axi.ar_word[8]} | {u_axi.ar_word[7]} | {u_axi.ar_word[6]} | {u_axi.ar_word[5]} | {u_axi.ar_word[4]} | {u_axi.ar_word[3]})
aw_mid_block = !({u_axi.aw_word[9]} | {u_axi.aw_word[8]} | {u_axi.aw_word[7]} | {u_axi.aw_word[6]} | {u_axi.aw_word[5]} | {u_axi.aw_word[4]} | {u_axi.aw_word[3]})
read_word_low = {u_axi.ar_word[0]}
write_bit = {u_axi.w_data[4]}
head_type_high = {u_back.u_report_link.head[63]}
head_type_low = {u_back.u_report_link.head[62]}
head_collided = {u_back.u_report_link.head[58]}
head_valid = {u_back.u_report_link.head_valid}
ready = {mac_ready}
