# the lookup flags are loaded from the issue choice when an entry is allocated
dict lappend endpoint_groups "in-flight" flight_lookup*
