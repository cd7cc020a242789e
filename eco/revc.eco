# revision C on spare cells: the collision interrupt, gate by gate
#
# cell NAME KIND REGIONS PIN=NET ...   a spare of KIND from a cluster of one of REGIONS (comma-separated);
#                                      with=CELL puts it in CELL's cluster where that has one
# rewire INSTANCE PIN NET              an existing cell's pin moves to NET
#
# nets: match:NAME (a net of revision B with that function in eco/revc_targets.txt), match:!NAME (its
# complement), reg:NAME (a register's output), pin:INSTANCE/PIN (the net on that pin in revision B),
# new:NAME (a net of revision C; a spare flop's output keeps its scan chain net, which takes the name, so
# that the register's name is the RTL's)

# the take of a collided arrival, registered like zone_reported
cell arrival_type nor2 report,estimator A=match:head_type_high B=match:head_type_low Y=new:arrival_type
cell collided_head nand2 report,estimator A=new:arrival_type B=match:head_collided Y=new:collided_head_n
cell take_n nand2 report,estimator A=match:head_valid B=match:ready Y=new:take_n
cell take_blocked or2 report,estimator A=new:take_n B=match:core_reset X=new:take_blocked
cell collided_next nor2 report,estimator A=new:collided_head_n B=new:take_blocked Y=new:collided_next
cell collided_take flop report,estimator D=new:collided_next Q=new:u_back.u_report_link.zone_collided

# held two clk cycles, so that s_axi_aclk samples it once; each stage's output crosses to the next cluster
# through a spare buffer
cell take_drive buf report,estimator with=collided_take A=new:u_back.u_report_link.zone_collided X=new:zone_collided_far
cell collided_delay flop report,estimator,tracker D=new:collided_delay_next Q=new:u_seq.collided_delay
cell collided_delay_next and2 report,estimator,tracker with=collided_delay A=new:zone_collided_far B=match:!core_reset X=new:collided_delay_next
cell collided_either nor2 report,estimator,tracker with=collided_delay A=new:zone_collided_far B=new:u_seq.collided_delay Y=new:collided_neither
cell neither_drive buf report,estimator,tracker with=collided_delay A=new:collided_neither X=new:collided_neither_far
cell collided_event flop report,estimator,tracker D=new:collided_event_next Q=new:u_seq.event_collided
cell collided_event_next nor2 report,estimator,tracker with=collided_event A=new:collided_neither_far B=match:core_reset Y=new:collided_event_next
cell event_drive buf report,estimator,tracker with=collided_event A=new:u_seq.event_collided X=new:event_collided_far

# IRQ_ENABLE[4]; write data bit 4 reaches the register block's spares through a spare buffer beside its net
cell write_bit_drive buf axi A=match:write_bit X=new:write_bit
cell enable_hold mux2 axi A0=new:u_axi.irq_enable[4] A1=new:write_bit S=match:enable_write_or_reset X=new:enable_kept
cell enable_next and2 axi with=enable_hold A=new:enable_kept B=match:!axi_reset X=new:irq_enable4_next
cell irq_enable4 flop axi with=enable_hold D=new:irq_enable4_next Q=new:u_axi.irq_enable[4]
# the enable's far loads hang on a spare buffer, since the spare flop is the smallest drive
cell enable_drive buf axi with=enable_hold A=new:u_axi.irq_enable[4] X=new:irq_enable4_out

# IRQ_STATUS[4]: set by an enabled event, cleared by a write of 1, the event winning
cell status_event and2 axi A=new:event_collided_far B=new:irq_enable4_out X=new:status_event
cell status_clear nand2 axi with=status_event A=match:status_write B=new:write_bit Y=new:status_keep
cell status_hold a21oi axi with=status_event A1=new:irq_status4_out A2=new:status_keep B1=new:status_event Y=new:status_next_n
cell status_next nor2 axi with=status_event A=new:status_next_n B=match:axi_reset Y=new:irq_status4_next
cell irq_status4 flop axi with=status_event D=new:irq_status4_next Q=new:u_axi.irq_status[4]
# the status bit's loads hang on a spare buffer too
cell status_drive buf axi with=status_event A=new:u_axi.irq_status[4] X=new:irq_status4_out

# irq: the registered OR of enabled status bits takes bit 4
cell irq_pair nand2 axi A=new:irq_status4_out B=new:irq_enable4_out Y=new:irq_pair_n
cell irq_pair_live nor2 axi A=new:irq_pair_n B=match:axi_reset Y=new:irq_pair
cell irq_next or2 axi A=pin:u_axi.irq$_DFF_P_/D B=new:irq_pair X=new:irq_next
rewire u_axi.irq$_DFF_P_ D new:irq_next

# read data bit 4 of IRQ_STATUS and IRQ_ENABLE; revision B reads 0 there, so the bit is ORed in
cell read_bit mux2 axi A0=new:irq_enable4_out A1=new:irq_status4_out S=match:!read_word_low X=new:read_bit
cell read_bit_n inv axi A=new:read_bit Y=new:read_bit_n
cell read_irq nor2 axi A=match:!irq_read B=new:read_bit_n Y=new:read_irq
cell read_irq_drive buf axi A=new:read_irq X=new:read_irq_far
cell read_next or2 axi A=pin:u_axi.s_axi_rdata[4]$_DFFE_PP_/D B=new:read_irq_far X=new:read_next
rewire u_axi.s_axi_rdata[4]$_DFFE_PP_ D new:read_next
