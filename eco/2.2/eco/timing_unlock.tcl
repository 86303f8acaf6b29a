# TIMING-UNLOCK INTERRUPT ON SPARES
# Release 2.1's routed top, changed in metal alone. Each gate names its kind,
# its pins and its cluster. Nets are the routed netlist's, new nets start
# with eco_, and @low and @high are the tie cell of the gate's own cluster.
#
# Every gate sits on one of the eight clusters nearest the register file
# (09, 11, 12, 22, 24, 26, 32 and 36, all within 650 um), one of each kind a
# cluster. The map was chosen on trial layouts so that no pin of a touched
# net is over the plan's slew bound on the stage's own extraction (design
# plan, Timing-unlock change). The lanes' locks arrive through the repeater
# chains that already bring them to the sequencer, in both polarities.

# ARMED LANES (u_ctrl/u_seq/lock_armed)
# The flop's scan mux is the READY qualifier: with the lane in READY it takes
# the lock, else 0. Lanes 0 to 2 give not-READY from the sequencer's decode.
# That of lane 2 is an x1 gate, so a buffer takes its new branch. Lane 3's
# READY is made again from the two nets that its x1 decode ANDs: net3009
# (state 4 or 5, a clkbuf_4) and the low state bit.
eco_gate nready2 buf {A _02197_ X eco_nready2} {cluster 36}
eco_gate ready3 mux {S net3009 A0 @low A1 u_ctrl/u_seq/g_lane[3].state[0] X eco_ready3} {cluster 24}
eco_gate armed0 flop {SCE _01991_ SCD @low D net606 Q eco_armed0 CLK @clock:u_ctrl/u_seq/g_lane[0].state[0]$_DFFE_PN0P_ RESET_B @reset:u_ctrl/u_seq/g_lane[0].state[0]$_DFFE_PN0P_} {cluster 36}
eco_gate armed1 flop {SCE _02149_ SCD @low D net686 Q eco_armed1 CLK @clock:u_ctrl/u_seq/g_lane[1].state[0]$_DFFE_PN0P_ RESET_B @reset:u_ctrl/u_seq/g_lane[1].state[0]$_DFFE_PN0P_} {cluster 09}
eco_gate armed2 flop {SCE eco_nready2 SCD @low D net4615 Q eco_armed2 CLK @clock:u_ctrl/u_seq/g_lane[2].state[0]$_DFFE_PN0P_ RESET_B @reset:u_ctrl/u_seq/g_lane[2].state[0]$_DFFE_PN0P_} {cluster 24}
eco_gate armed3 flop {SCE eco_ready3 SCD net8494 D @low Q eco_armed3 CLK @clock:u_ctrl/u_seq/g_lane[3].state[0]$_DFFE_PN0P_ RESET_B @reset:u_ctrl/u_seq/g_lane[3].state[0]$_DFFE_PN0P_} {cluster 11}

# EVENT: an armed lane whose lock reads 0
# The inverted locks are net7082, net687, net755 and net8493.
eco_gate unlock0_n nand {A eco_armed0 B net7082 Y eco_unlock0_n} {cluster 11}
eco_gate unlock1_n nand {A eco_armed1 B net687 Y eco_unlock1_n} {cluster 09}
eco_gate unlock01 nand {A eco_unlock0_n B eco_unlock1_n Y eco_unlock01} {cluster 24}
eco_gate unlock2 mux {S eco_armed2 A0 @low A1 net755 X eco_unlock2} {cluster 32}
eco_gate unlock3 mux {S eco_armed3 A0 @low A1 net8493 X eco_unlock3} {cluster 11}
eco_gate unlock23_n nor {A eco_unlock2 B eco_unlock3 Y eco_unlock23_n} {cluster 11}
eco_gate unlock23 inv {A eco_unlock23_n Y eco_unlock23} {cluster 11}
eco_gate event_n nor {A eco_unlock01 B eco_unlock23 Y eco_event_n} {cluster 36}
eco_gate event inv {A eco_event_n Y eco_event} {cluster 36}

# EVENT HOLDER (event_held[4])
# The flop's scan mux serves as the select on the AXI phase: in the cycle
# after an axi_clk edge it takes the event or its own value, else the event
# alone, so it stays set until the register file has taken it. div_en is the
# inverted phase.
eco_gate held_keep_n nor {A eco_event B eco_held Y eco_held_keep_n} {cluster 22}
eco_gate held_keep inv {A eco_held_keep_n Y eco_held_keep} {cluster 22}
eco_gate held flop {D eco_held_keep SCD eco_event SCE u_ctrl/u_clk_rst/div_en Q eco_held CLK @clock:u_ctrl/u_regs/event_held[3]$_DFF_PN0_ RESET_B @reset:u_ctrl/u_regs/event_held[3]$_DFF_PN0_} {cluster 22}

# IRQ_STATUS[4], W1C
# Set, it keeps its value unless a clear comes without the held event; clear,
# it takes the held event.
eco_gate clear_n nand {A net3319 B net273 Y eco_clear_n} {cluster 26}
eco_gate status_keep mux {S eco_held A0 eco_clear_n A1 @high X eco_status_keep} {cluster 26}
eco_gate status flop {D eco_held SCD eco_status_keep SCE eco_status Q eco_status CLK @clock:u_ctrl/u_regs/irq_status[3]$_DFF_PN0_ RESET_B @reset:u_ctrl/u_regs/irq_status[3]$_DFF_PN0_} {cluster 26}
eco_gate status_out buf {A eco_status X eco_status_out} {cluster 26}

# IRQ_ENABLE[4]
# The scan mux takes the write data when the enable word is written.
eco_gate enable flop {D eco_enable SCD net273 SCE _03005_ Q eco_enable CLK @clock:u_ctrl/u_regs/irq_enable[3]$_DFFE_PN0P_ RESET_B @reset:u_ctrl/u_regs/irq_enable[3]$_DFFE_PN0P_} {cluster 12}

# IRQ
eco_gate irq_pair nand {A eco_status_out B eco_enable Y eco_irq_pair} {cluster 22}
eco_gate irq_or mux {S eco_irq_pair A0 @high A1 _04787_ X eco_irq_next} {cluster 36}
eco_rewire {u_ctrl/u_regs/irq$_DFF_PN0_} D eco_irq_next

# READ DATA BIT 4
# _02306_ is the OR of the global words' bit 4, which is 0 at words 4 and 5.
# Words 4 and 5 are read_addr[5:1] = 2 (_02021_ decodes [5:2] = 1, net1075
# is the inverted bit 1), and the inverted bit 0 (_01813_) picks the word.
# The decode drives four loads already, so a buffer beside it takes the
# branch.
eco_gate read_word mux {S _01813_ A0 eco_enable A1 eco_status_out X eco_read_word} {cluster 12}
eco_gate read_word_out buf {A eco_read_word X eco_read_word_out} {cluster 12}
eco_gate read_decode buf {A _02021_ X eco_read_decode} {cluster 09}
eco_gate read_select mux {S eco_read_decode A0 @low A1 net1075 X eco_read_select} {cluster 22}
eco_gate read_bit4 mux {S eco_read_select A0 _02306_ A1 eco_read_word_out X eco_read_bit4} {cluster 09}
eco_rewire _06151_ A1 eco_read_bit4

# ID 0x4E52_5802
# Word 0 drops its term in bit 0 and gains one in bit 1, whose other terms
# (words 4 and 10) are 0 at word 0, so the XOR adds it.
eco_rewire _05857_ B1 @low:read_bit4
eco_gate id_bit1 xor {A _02150_ B net8702 X eco_id_bit1} {cluster 36}
eco_rewire _05985_ B1 eco_id_bit1
