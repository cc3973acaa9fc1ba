# A tile abstract with a pin that the routed tile does not have
s/^\(  PIN\|  END\) apply$/\1 apply_spare/
