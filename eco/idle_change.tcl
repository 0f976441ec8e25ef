# STATUS.IDLE on spare cells
# Read by flow/idle_eco.tcl. Each gate names its spare kind, its inputs and
# its output net; an input is an existing pin (INSTANCE/PIN), an existing net
# of the base or the output of another gate. Existing nets of the base hold a
# register's QN or the output of the inverter that gives its true value.
#
#   reg_rdata[2].D = old read data | (STATUS selected & no key load & drained)
#   drained        = HALTED ? free_descriptors[9] | (&free_descriptors[8:0] & !s2_last)
#                           : free_descriptors[9] & s1_sop & !desc_push & !beat_valid

# all of free_descriptors[7:0] set
spare_gate nand2 idle_free_pair0_n {A _059176_ B _028558_} idle_free_pair0_n
spare_gate nand2 idle_free_pair1_n {A _059151_ B _059154_} idle_free_pair1_n
spare_gate nand2 idle_free_pair2_n {A _028591_ B _028584_} idle_free_pair2_n
spare_gate nand2 idle_free_pair3_n {A _059155_ B _028577_} idle_free_pair3_n
spare_gate nor2 idle_free_low_set {A idle_free_pair0_n B idle_free_pair1_n} idle_free_low_set
spare_gate nor2 idle_free_high_set {A idle_free_pair2_n B idle_free_pair3_n} idle_free_high_set
spare_gate nand2 idle_free_byte_n {A idle_free_low_set B idle_free_high_set} idle_free_byte_n

# drained while halted: every descriptor free but the one of the offending TLP
spare_gate nand2 idle_free_bit8_n {A _059152_ B {s2_last$_DFF_P_/QN}} idle_free_bit8_n
spare_gate oai21 idle_halted_drained {A1 idle_free_byte_n A2 idle_free_bit8_n B {u_tl_rx.free_descriptors[9]$_SDFF_PN1_/QN}} idle_halted_drained

# drained while running: every descriptor free and no TLP between its beats
spare_gate nor2 idle_expect_first {A {s1_sop$_SDFFE_PN1P_/QN} B _033338_} idle_expect_first
spare_gate nand2 idle_running_n {A idle_expect_first B _058992_} idle_running_n
spare_gate nor2 idle_running_drained {A idle_running_n B {u_tl_rx.free_descriptors[9]$_SDFF_PN1_/QN}} idle_running_drained
spare_gate mux idle_drained {A1 _018893_ A2 idle_halted_drained B1 {halted$_SDFF_PN0_/QN} B2 idle_running_drained} idle_drained

# STATUS read with no key load pending or running
spare_gate nand2 idle_key_load {A {u_keyload.request_valid$_SDFF_PN0_/QN} B {kl_busy$_SDFFE_PN0P_/QN}} idle_key_load
spare_gate nor2 idle_status_read {A _018809_ B idle_key_load} idle_status_read

# bit 2 of the read data
spare_gate mux idle_read_bit2 {A1 _015516_ A2 _015516_ B1 idle_status_read B2 idle_drained} idle_read_bit2
move_pin {reg_rdata[2]$_SDFF_PN0_/D} idle_read_bit2
