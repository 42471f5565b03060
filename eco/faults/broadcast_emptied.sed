# deliberate test bug: a slip of precedence in the slot-emptying decode, so every beat to address 15 leaves an empty slot, in reset and unnumbered too
s/assign cfg_empty = config_beat && own_address && !broadcast;/assign cfg_empty = config_beat \&\& own_address || broadcast;/
