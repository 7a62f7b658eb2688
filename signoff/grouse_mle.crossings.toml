# ============================================================================
# grouse_mle.crossings.toml  Clock-domain crossings and asynchronous inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Mailbox toggles
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_command_tx.request_toggle",
          "u_control.u_command_rx.acknowledge_toggle",
          "u_control.u_response_tx.request_toggle",
          "u_control.u_response_rx.acknowledge_toggle"]
stages = 3
reason = "one transfer per toggle, and the third stage lets the level of a far-side reset arrive before any toggle that the reset moved"

# ----------------------------------------------------------------------------
# Mailbox reset handshake
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_command_tx.sender_down",
          "u_control.u_command_tx.receiver_down_seen",
          "u_control.u_command_rx.receiver_down",
          "u_control.u_command_rx.sender_down_seen",
          "u_control.u_response_tx.sender_down",
          "u_control.u_response_tx.receiver_down_seen",
          "u_control.u_response_rx.receiver_down",
          "u_control.u_response_rx.sender_down_seen"]
reason = "level flags, each held for at least five cycles of the receiving clock"

# ----------------------------------------------------------------------------
# Mailbox data
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_command_tx.held_data", "u_control.u_response_tx.held_data"]
to     = ["u_control.u_command_rx.receive_data", "u_control.u_response_rx.receive_data"]
reason = "held steady from the request toggle until its acknowledgement returns, and captured only on the synchronised toggle"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset_sync.stage*", "u_ring_reset_sync.stage*"]
modes  = ["func"]
reason = "asynchronous assertion, release through two flops of the domain's own clock"

# test_mode selects the raw reset past both synchronisers, so in shift each
# reset reaches every flop of its domain. The tester holds both inactive
# through shift.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "reset bypass in test mode, held inactive by the tester through shift"

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en is held at 0 in func. In shift it falls for each capture and rises
# for the next shift, and the shift constraints time it as an input of both
# clocks, so it is no asynchronous input there.
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "set by the tester before a pattern and held through it, constant in each mode by case analysis"
