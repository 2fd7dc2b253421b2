# Cut the load of the first repeater behind pass_in[0] (layout R12): rebuffer1677 then drives nothing
s/^\( *BUFx2_ASAP7_75t_R rebuffer1676 (\.A\)(net1677),/\1(),/
