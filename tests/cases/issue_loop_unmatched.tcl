# deliberately stale: the move queue's full flag is never read, so synthesis removes it
dict lappend endpoint_groups "move queue" u_move_queue.full*
