# registers loaded by the issue choice, by group
# every register whose next state depends on the choice of write-back, victim
# return, replay head, input head or move belongs here, with the clock gates
# whose enable the choice forms. the storage entries of the queues are left
# out because they load queue words, not the choice.
set endpoint_groups {
  "tag read"     {sram_enable* sram_write* sram_addr*}
  "write data"   {sram_wrepl* u_tag_data_gate.* u_repl_data_gate.*}
  "slot"         {slot_valid* slot_op*}
  "in-flight"    {flight_valid* flight_state* flight_set*}
  "walk"         {walk_active* walk_set* walked_set* walked_done* walk_read_done*}
  "input queue"  {u_input_queue.head* u_input_queue.u_head_gate.* u_input_queue.read_ptr*
                  u_input_queue.count* u_input_queue.nonempty* u_input_queue.free*}
  "replay queue" {u_replay_queue.head* u_replay_queue.u_head_gate.* u_replay_queue.read_next*
                  u_replay_queue.write_ptr* u_replay_queue.count* u_replay_queue.nonempty*
                  u_replay_queue.full* u_replay_queue.g_entry*.u_gate.*}
  "move queue"   {u_move_queue.head* u_move_queue.u_head_gate.* u_move_queue.read_next*
                  u_move_queue.count* u_move_queue.nonempty* move_in_free*}
}
