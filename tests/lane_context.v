// Lane 0 and its merge
module rob_lane_context (
  input  wire        clk,
  input  wire        reset,
  input  wire        west_valid,
  input  wire [71:0] west_desc,
  output wire        west_take,
  input  wire        south_valid,
  input  wire [71:0] south_desc,
  output wire        south_take,
  input  wire        init_active,
  input  wire [6:0]  init_address,
  output wire        slot_write_valid,
  output wire [2:0]  slot_write_index,
  output wire [7:0]  slot_write_address,
  output wire [33:0] slot_write_data,
  input  wire [7:0]  slot_write_done,
  output wire        completion_valid,
  output wire [8:0]  completion_handle,
  output wire [6:0]  completion_group,
  output wire [17:0] completion_sequence,
  output wire [2:0]  completion_last,
  input  wire        completion_credit,
  input  wire        clear_valid,
  input  wire [7:0]  clear_slot,
  output wire        stored_event,
  output wire        duplicate_event,
  output wire        late_event,
  output wire [8:0]  event_handle,
  output wire [6:0]  event_group
);

  wire        lane_ready;
  wire        frag_valid;
  wire [71:0] frag_desc;

  rob_lane_merge u_merge_0 (
    .clk         (clk),
    .reset       (reset),
    .west_valid  (west_valid),
    .west_desc   (west_desc),
    .west_take   (west_take),
    .south_valid (south_valid),
    .south_desc  (south_desc),
    .south_take  (south_take),
    .lane_ready  (lane_ready),
    .frag_valid  (frag_valid),
    .frag_desc   (frag_desc)
  );

  rob_lane #(
    .LANE (0)
  ) u_lane_0 (
    .clk                 (clk),
    .reset               (reset),
    .frag_valid          (frag_valid),
    .frag_desc           (frag_desc),
    .lane_ready          (lane_ready),
    .init_active         (init_active),
    .init_address        (init_address),
    .slot_write_valid    (slot_write_valid),
    .slot_write_index    (slot_write_index),
    .slot_write_address  (slot_write_address),
    .slot_write_data     (slot_write_data),
    .slot_write_done     (slot_write_done),
    .completion_valid    (completion_valid),
    .completion_handle   (completion_handle),
    .completion_group    (completion_group),
    .completion_sequence (completion_sequence),
    .completion_last     (completion_last),
    .completion_credit   (completion_credit),
    .clear_valid         (clear_valid),
    .clear_slot          (clear_slot),
    .stored_event        (stored_event),
    .duplicate_event     (duplicate_event),
    .late_event          (late_event),
    .event_handle        (event_handle),
    .event_group         (event_group)
  );

endmodule
