# deliberate test bug: the acting decode loses the broadcast address, so a beat to 15 passes on and does nothing
s/assign cfg_take = config_beat && (own_address || broadcast);/assign cfg_take = config_beat \&\& own_address;/
