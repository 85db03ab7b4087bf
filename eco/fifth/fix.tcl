# Fifth stepping fix on spare cells

# Gates of the fix, each a spare of the named cell. An input takes the net on a pin of the layout
# (pin:INSTANCE/PIN, read before any pin moves) or the output of another gate of the fix (gate:NAME).
# A flop's output is its own scan link net, which it keeps.
set fix_gates {
    reserved_event  sg13g2_and3_1    {A pin:u_config.u_status_gate.u_cell/GATE
                                      B pin:u_config.status_index[2]$_DFF_P_/D
                                      C pin:u_config.status_index[1]$_DFF_P_/D}
    reserved_next   sg13g2_a21o_1    {A1 gate:errors_reserved A2 pin:u_config._0761_/A2 B1 gate:reserved_event}
    errors_reserved sg13g2_sdfrbpq_1 {D gate:reserved_next}
    saturated_low   sg13g2_nor4_1    {A pin:u_config.saturated[0]$_DFF_PN0_/Q B pin:u_config.saturated[1]$_DFF_PN0_/Q
                                      C pin:u_config.saturated[2]$_DFF_PN0_/Q D pin:u_config.saturated[3]$_DFF_PN0_/Q}
    saturated_high  sg13g2_nor3_1    {A pin:u_config.saturated[4]$_DFF_PN0_/Q B pin:u_config.saturated[5]$_DFF_PN0_/Q
                                      C pin:u_config.saturated[6]$_DFF_PN0_/Q}
    saturated_last  sg13g2_inv_1     {A pin:u_config.saturated[7]$_DFF_PN0_/Q}
    saturated_any   sg13g2_nand3_1   {A gate:saturated_low B gate:saturated_high C gate:saturated_last}
    seen_next       sg13g2_mux2_1    {A0 gate:saturated_seen A1 gate:saturated_any S pin:u_config.u_status_gate.u_cell/GATE}
    saturated_seen  sg13g2_sdfrbpq_1 {D gate:seen_next}
    response_10     sg13g2_a21o_1    {A1 pin:u_config._0684_/Y A2 gate:errors_reserved B1 pin:u_config.rsp_data[10]$_DFF_PN0_/D}
    response_16     sg13g2_nor2b_1   {A pin:u_config._0678_/X B_N pin:u_config.rsp_data[16]$_DFF_PN0_/D}
    response_17     sg13g2_or2_1     {A pin:u_config.rsp_data[17]$_DFF_PN0_/D B pin:u_config._0678_/X}
    response_20     sg13g2_a21o_1    {A1 pin:u_config._0678_/X A2 gate:saturated_seen B1 pin:u_config.rsp_data[20]$_DFF_PN0_/D}
}

# Gates that share one island, so that no spare of one island drives the other's
set fix_groups {
    {saturated_low saturated_high saturated_last saturated_any seen_next saturated_seen}
}

# Existing nets named above, by the function that the fix takes from them
#   u_status_gate GATE           take_status, the STATUS word taken at T
#   status_index[2:1] D          cfg_word[2:1] at T
#   _0761_ A2                    not errors_clear, shared by the ERRORS bits' next state
#   _0684_ Y                     status_index is 1
#   _0678_ X                     status_index is 4
#   rsp_data[k] D                the response multiplexer's old bit k

# Response register inputs moved to the new gates
set fix_moves {
    u_config.rsp_data[10]$_DFF_PN0_/D response_10
    u_config.rsp_data[16]$_DFF_PN0_/D response_16
    u_config.rsp_data[17]$_DFF_PN0_/D response_17
    u_config.rsp_data[20]$_DFF_PN0_/D response_20
}
