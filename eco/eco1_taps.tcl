# ============================================================================
# eco1_taps.tcl  Where the ECO 1 patch meets the released database
# ============================================================================
# Each tap is {port kind object ?rule?}. Objects are plain instance names or
# patterns, with ? standing for a bracket.
#   q, pin, net   the patch input reads that register output, pin or net
#   d_old         the patch input reads the register's old D net
#   d             the patch output drives the register's D pin
#   leaves        the patch output replaces the signal where it meets the
#                 compares of the tag registers on the way to the class
#   isolate       the patch output replaces the signal on the class's side
#   clock         the patch clock is a new leaf beside that register's leaf
set taps {}

proc tap {port kind object {rule {}}} {
    lappend ::taps [list $port $kind $object $rule]
}

# Exact register names: a bracketed index followed by the mapping suffix
proc reg {name index} {
    return "${name}?${index}?\$*"
}

set sweep  u_background.u_sweep
set learn  u_background.u_learn
set config u_control.u_config
set rx     u_control.u_command_rx

# ----------------------------------------------------------------------------
# Command held in the mailbox
# ----------------------------------------------------------------------------
# receive_data[95:92] opcode, [83:80] length, [79:72] address or instance,
# [65] spare_none, {[64], [63:56]} spared id
for {set bit 0} {$bit < 4} {incr bit} {
    tap "cmd_opcode\[$bit\]" q [reg $rx.receive_data [expr {92 + $bit}]]
    tap "cmd_length\[$bit\]" q [reg $rx.receive_data [expr {80 + $bit}]]
}
for {set bit 0} {$bit < 8} {incr bit} {
    tap "cmd_address\[$bit\]" q [reg $rx.receive_data [expr {72 + $bit}]]
    tap "cmd_spared_id\[$bit\]" q [reg $rx.receive_data [expr {56 + $bit}]]
}
tap "cmd_spared_id\[8\]" q [reg $rx.receive_data 64]
tap cmd_spare_none q [reg $rx.receive_data 65]
# One-hot states 3, 4 and 5 are COUNT_WAIT, MAC_WAIT and PORT_WAIT (the
# synthesis log lists the codes most significant bit first)
tap "config_waiting\[0\]" q [reg $config.state 3]
tap "config_waiting\[1\]" q [reg $config.state 4]
tap "config_waiting\[2\]" q [reg $config.state 5]
tap core_rst_n pin [list [reg $sweep.flush_active 0] RESET_B]

# ----------------------------------------------------------------------------
# Flush slots
# ----------------------------------------------------------------------------
for {set slot 0} {$slot < 4} {incr slot} {
    set tags {}
    for {set bit 0} {$bit < 9} {incr bit} {
        set id_reg [reg $sweep.flush_id [expr {9 * $slot + $bit}]]
        lappend tags q $id_reg
        tap "slot_id\[[expr {9 * $slot + $bit}]\]" q $id_reg
        tap "slot_id_d_old\[[expr {9 * $slot + $bit}]\]" d_old $id_reg
        tap "slot_id_d\[[expr {9 * $slot + $bit}]\]" d $id_reg
    }
    tap "slot_active\[$slot\]" q [reg $sweep.flush_active $slot]
    tap "slot_active_next\[$slot\]" d_old [reg $sweep.flush_active $slot]
    tap "slot_clock\[$slot\]" clock [reg $sweep.flush_id [expr {9 * $slot}]]
    tap "row_flush\[$slot\]" q [reg $sweep.row_flush $slot]
    tap "done_pending\[$slot\]" q [reg $sweep.flush_done_pending $slot]

    # The release's id compares see only id flushes
    tap "id_flush_active\[$slot\]" leaves [list q [reg $sweep.flush_active $slot]] \
        [list $tags [list u_way?*?.way_hit $learn.*]]
    tap "id_flush_active_next\[$slot\]" leaves [list dsrc [reg $sweep.flush_active $slot]] \
        [list $tags [list $learn.write_drop_wanted]]
    tap "id_flush_row\[$slot\]" leaves [list q [reg $sweep.row_flush $slot]] \
        [list $tags [list $sweep.sweep_wb_en* $sweep.sweep_wb_clear* $sweep.decrement_pending* $sweep.event_pending*]]
}

# ----------------------------------------------------------------------------
# Entries as captured, position 2w+b is way w bank b
# ----------------------------------------------------------------------------
for {set position 0} {$position < 8} {incr position} {
    set way [expr {$position / 2}]
    set base [expr {64 * ($position % 2)}]
    set entry "u_way?$way?.entry"
    tap "entry_valid\[$position\]" q [reg $entry [expr {$base + 55}]]
    tap "entry_static\[$position\]" q [reg $entry [expr {$base + 56}]]
    for {set bit 0} {$bit < 9} {incr bit} {
        tap "entry_id\[[expr {9 * $position + $bit}]\]" q [reg $entry [expr {$base + 46 + $bit}]]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        tap "entry_instance\[[expr {8 * $position + $bit}]\]" q [reg $entry [expr {$base + 38 + $bit}]]
    }
    tap "entry_parity_bad\[$position\]" d_old [reg $sweep.event_parity $position]

    tap "wb_en_d_old\[$position\]" d_old [reg $sweep.sweep_wb_en $position]
    tap "wb_en_d\[$position\]" d [reg $sweep.sweep_wb_en $position]
    tap "wb_clear_d_old\[$position\]" d_old [reg $sweep.sweep_wb_clear $position]
    tap "wb_clear_d\[$position\]" d [reg $sweep.sweep_wb_clear $position]
    tap "decrement_d_old\[$position\]" d_old [reg $sweep.decrement_pending $position]
    tap "decrement_d\[$position\]" d [reg $sweep.decrement_pending $position]
    tap "event_pending_d_old\[$position\]" d_old [reg $sweep.event_pending $position]
    tap "event_pending_d\[$position\]" d [reg $sweep.event_pending $position]
}
tap sweep_rd_done net sweep_rd_done
for {set position 0} {$position < 8} {incr position} {
    tap "event_pending\[$position\]" q [reg $sweep.event_pending $position]
}
tap select_valid q "$sweep.select_valid\$*"

# ----------------------------------------------------------------------------
# Flush-done event: ev_sweep_data[64:57] instance, [10:9] mac[1:0]
# ----------------------------------------------------------------------------
for {set bit 0} {$bit < 10} {incr bit} {
    set event_bit [expr {$bit < 8 ? 57 + $bit : 1 + $bit}]
    tap "event_data_d_old\[$bit\]" d_old [reg $sweep.ev_sweep_data $event_bit]
    tap "event_data_d\[$bit\]" d [reg $sweep.ev_sweep_data $event_bit]
}

# ----------------------------------------------------------------------------
# Lookup pipeline
# ----------------------------------------------------------------------------
tap clk clock [reg u_request.lookup_stage 1]
for {set bit 0} {$bit < 8} {incr bit} {
    tap "request_instance\[$bit\]" q [reg u_request.instance_q $bit]
}
tap "lookup_stage\[0\]" q [reg u_request.lookup_stage 0]
tap "lookup_stage\[1\]" q [reg u_request.lookup_stage 1]
tap "lookup_stage\[2\]" q [reg u_request.lookup_stage 2]
tap "lookup_stage\[3\]" q [reg u_request.lookup_stage 3]
for {set way 0} {$way < 4} {incr way} {
    tap "compare_valid\[$way\]" q "u_way?$way?.compare_valid_q\$*"
    tap "compare_bank\[$way\]" q "u_way?$way?.compare_bank_q\$*"
    tap "way_hit_d_old\[$way\]" d_old "u_way?$way?.way_hit\$*"
    tap "way_hit_d\[$way\]" d "u_way?$way?.way_hit\$*"
}

# ----------------------------------------------------------------------------
# Learn unit
# ----------------------------------------------------------------------------
tap lk_valid q [reg u_request.lookup_stage 5]
tap learn_clock clock "$learn.write_drop_wanted\$*"
tap lk_valid_eligible isolate [list q [reg u_request.lookup_stage 5]] [list $learn.*]
for {set bit 0} {$bit < 8} {incr bit} {
    tap "lk_instance\[$bit\]" q [reg u_request.source_key_e4 [expr {48 + $bit}]]
    tap "lk_instance_e2\[$bit\]" q [reg u_request.source_key_e2 [expr {48 + $bit}]]
    tap "head_instance\[$bit\]" q [reg $learn.queue_key [expr {48 + $bit}]]
}
# Synthesis merged some bits of write_key and write_id with the equal bits
# of learn_wr_data, which holds {id, key[55:10]} of the same head
proc write_reg {name index data_index} {
    set pattern [reg $::learn.$name $index]
    return [expr {[reg_exists $pattern] ? $pattern : [reg $::learn.learn_wr_data $data_index]}]
}
for {set bit 0} {$bit < 8} {incr bit} {
    tap "write_instance\[$bit\]" q [write_reg write_key [expr {48 + $bit}] [expr {38 + $bit}]]
}
for {set bit 0} {$bit < 9} {incr bit} {
    tap "lk_id\[$bit\]" q [reg u_request.request_ingress_id_e4 $bit]
    tap "lk_id_e2\[$bit\]" q [reg u_request.ingress_id_e2 $bit]
    tap "head_id\[$bit\]" q [reg $learn.queue_id $bit]
    tap "write_id\[$bit\]" q [write_reg write_id $bit [expr {46 + $bit}]]
}
tap head_valid q [reg $learn.queue_valid 0]
tap head_marked q [reg $learn.queue_marked 0]
tap "head_kind\[0\]" q [reg $learn.queue_kind 0]
tap "head_kind\[1\]" q [reg $learn.queue_kind 1]
tap head_requested q "$learn.head_requested\$*"
tap head_counted q "$learn.head_counted\$*"
tap write_fire net $learn.write_fire
tap write_valid q "$learn.write_valid\$*"
tap write_drop_wanted q "$learn.write_drop_wanted\$*"
tap write_counted q "$learn.write_counted\$*"
tap request_valid q "$learn.request_valid\$*"
tap drop_wanted_d_old d_old "$learn.write_drop_wanted\$*"
tap drop_wanted_d d "$learn.write_drop_wanted\$*"

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# The release's decode reads the opcode and length through the patch
for {set bit 0} {$bit < 4} {incr bit} {
    tap "decode_opcode\[$bit\]" loads [list q [reg $rx.receive_data [expr {92 + $bit}]]]
    tap "decode_length\[$bit\]" loads [list q [reg $rx.receive_data [expr {80 + $bit}]]]
}
tap flush_cmd_valid q "$config.flush_cmd_valid\$*"

# FLUSH_SLOT fields: reply_data[30] kind, [29] spare_none, [28] instance[7],
# [15:9] instance[6:0]
foreach {bit data_bit} {0 9 1 10 2 11 3 12 4 13 5 14 6 15 7 28 8 29 9 30} {
    tap "reply_data_d_old\[$bit\]" d_old [reg $config.reply_data $data_bit]
    tap "reply_data_d\[$bit\]" d [reg $config.reply_data $data_bit]
}

# ----------------------------------------------------------------------------
# New registers: names of the resynthesised RTL, and their place in the chain
# ----------------------------------------------------------------------------
# The resynthesised netlist gives each register's full name, mapping suffix
# included, so that equivalence pairs the registers by name
set reference_cells {}
set reference [open $::env(ECO1_REFERENCE)]
foreach line [split [read $reference] \n] {
    if {[regexp {^\s*sg13g2_\S+\s+\\(\S+)\s+\(} $line -> name]} {
        regsub {\$.*$} $name {} base
        dict set reference_cells $base $name
    }
}
close $reference

set register_homes {
    slot_kind         u_background.u_sweep.flush_kind
    slot_instance     u_background.u_sweep.flush_instance
    slot_spare_none   u_background.u_sweep.flush_spare_none
    instance_snapshot u_request.instance_snapshot
    compare_snapshot  u_request.compare_snapshot
    lk_instance_flushed u_background.u_learn.lk_instance_flushed
}

set flop_names {}
set new_registers {}
foreach cell $patch_cells {
    set name [lindex $cell 0]
    if {[lindex $cell 1] ne "sg13g2_dfrbpq_1"} {
        continue
    }
    if {[regexp {^([a-z_]+)\[(\d+)\]\$} $name -> register index]} {
        set base "[dict get $register_homes $register]\[$index\]"
    } elseif {[regexp {^([a-z_]+)\$} $name -> register]} {
        set base [dict get $register_homes $register]
    } else {
        error "unexpected patch register $name"
    }
    if {![dict exists $reference_cells $base]} {
        error "no register $base in the resynthesised netlist"
    }
    dict set flop_names $name [dict get $reference_cells $base]
    lappend new_registers $name
}

# The new registers follow the last flush slot register of its chain
set chain_inserts [list [reg $sweep.flush_active 3] $new_registers]
