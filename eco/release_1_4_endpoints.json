[
  {"inst": "u_regs\\.(state|settle_count)\\[\\d+\\]"},
  {"inst": "u_regs\\.(pending|load)_(accum|gap|bin_shift|gain|loss_count|lock_thresh)\\[\\d+\\]"},
  {"inst": "u_regs\\.(pending_valid|reload_needed)"},
  {"inst": "u_collector\\.(position|owed)\\[\\d+\\]"},
  {"inst": "u_collector\\.(skip|dropping|discard)"},
  {"inst": "u_depth_fifo\\.write_(pointer|gray)\\[\\d+\\]"},
  {"inst": "u_depth_fifo\\.g_sram\\[\\d\\]\\.u_sram\\.u_macro", "pin": "B_(MEN|WEN)"}
]
