// Root table of one plane: root, state flags and newest tick for every label.
module label_table
  import lect_pkg::*;
#(
  parameter int LABELS = 64
) (
  input  logic                                 clock,
  input  logic                                 core_reset_n,

  // NEIGHBOUR LOOKUP
  input  logic [2:0][LABEL_BITS-1:0]           lookup_label,
  output logic [2:0][LABEL_BITS-1:0]           lookup_root,
  output logic [2:0]                           lookup_live,

  // NEW CLUSTER
  input  logic                                 allocate_valid,
  input  logic [LABEL_BITS-1:0]                allocate_label,
  input  logic [TICK_BITS-1:0]                 allocate_tick,

  // JOIN AND MERGE
  input  logic                                 join_valid,
  input  logic [LABEL_BITS-1:0]                join_root,
  input  logic [TICK_BITS-1:0]                 join_tick,
  input  logic [1:0]                           unroot_valid,
  input  logic [1:0][LABEL_BITS-1:0]           unroot_label,
  input  logic                                 relabel_valid,
  input  logic [LABEL_BITS-1:0]                relabel_from,
  input  logic [LABEL_BITS-1:0]                relabel_to,

  // CLOSER
  input  logic                                 mark_valid,      // root found due
  input  logic [LABEL_BITS-1:0]                mark_label,
  input  logic                                 release_valid,
  input  logic                                 release_free,    // 1 frees the labels, 0 only kills them
  input  logic [LABEL_BITS-1:0]                release_root,

  // STATE
  output logic [LABELS-1:0]                    used_vector,
  output logic [LABELS-1:0]                    live_vector,
  output logic [LABELS-1:0]                    root_vector,
  output logic [LABELS-1:0]                    closing_vector,
  output logic [LABELS-1:0][TICK_BITS-1:0]     newest_vector,
  output logic                                 free_valid,
  output logic [LABEL_BITS-1:0]                free_label
);

  logic [LABELS-1:0][LABEL_BITS-1:0] root;
  logic [LABELS-1:0] used;
  logic [LABELS-1:0] live;
  logic [LABELS-1:0] is_root;
  logic [LABELS-1:0] closing;
  logic [LABELS-1:0][TICK_BITS-1:0] newest;

  // PER-LABEL STATE
  for (genvar i = 0; i < LABELS; i++) begin : g_label
    logic allocate_here;
    logic join_here;
    logic unroot_here;
    logic relabel_here;
    logic release_here;
    logic mark_here;

    assign allocate_here = allocate_valid && (allocate_label == LABEL_BITS'(i));
    assign join_here = join_valid && (join_root == LABEL_BITS'(i));
    assign unroot_here = (unroot_valid[0] && (unroot_label[0] == LABEL_BITS'(i)))
                      || (unroot_valid[1] && (unroot_label[1] == LABEL_BITS'(i)));
    assign relabel_here = relabel_valid && used[i] && (root[i] == relabel_from);
    assign release_here = release_valid && used[i] && (root[i] == release_root);
    assign mark_here = mark_valid && (mark_label == LABEL_BITS'(i));

    always_ff @(posedge clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        used[i] <= 1'b0;
        live[i] <= 1'b0;
        is_root[i] <= 1'b0;
        closing[i] <= 1'b0;
      end else if (allocate_here) begin
        used[i] <= 1'b1;
        live[i] <= 1'b1;
        is_root[i] <= 1'b1;
        closing[i] <= 1'b0;
      end else if (release_here) begin
        used[i] <= !release_free;
        live[i] <= 1'b0;
        is_root[i] <= 1'b0;
        closing[i] <= 1'b0;
      end else begin
        if (unroot_here) begin
          is_root[i] <= 1'b0;
        end
        if (mark_here) begin
          closing[i] <= 1'b1;
        end
      end
    end

    // Data fields need no reset because the flags gate every use
    always_ff @(posedge clock) begin
      if (allocate_here) begin
        root[i] <= LABEL_BITS'(i);
      end else if (relabel_here) begin
        root[i] <= relabel_to;
      end
      if (allocate_here) begin
        newest[i] <= allocate_tick;
      end else if (join_here) begin
        newest[i] <= join_tick;
      end
    end
  end

  assign used_vector = used;
  assign live_vector = live;
  assign root_vector = is_root;
  assign closing_vector = closing;
  assign newest_vector = newest;

  // LOOKUP MULTIPLEXERS
  // Labels at and above LABELS read as dead
  logic [127:0][LABEL_BITS-1:0] root_wide;
  logic [127:0] live_wide;

  always_comb begin
    root_wide = '0;
    live_wide = '0;
    for (int i = 0; i < LABELS; i++) begin
      root_wide[i] = root[i];
      live_wide[i] = live[i];
    end
    for (int n = 0; n < 3; n++) begin
      lookup_root[n] = root_wide[lookup_label[n]];
      lookup_live[n] = live_wide[lookup_label[n]];
    end
  end

  // FREE LABEL SEARCH
  // The search is registered, so the allocation applied at this edge is
  // excluded here to avoid handing out one label twice. The lowest free label
  // is found in groups of eight and then over the groups.
  localparam int FREE_GROUPS = (LABELS + 7) / 8;

  logic [FREE_GROUPS*8-1:0] available;
  logic [FREE_GROUPS-1:0] group_available;
  logic [FREE_GROUPS-1:0][2:0] group_first;
  logic next_free_valid;
  logic [LABEL_BITS-1:0] next_free_label;

  always_comb begin
    // Label 127 marks an empty channel entry, so it is never given out
    available = '0;
    for (int i = 0; i < LABELS; i++) begin
      available[i] = !used[i] && !(allocate_valid && (allocate_label == LABEL_BITS'(i))) && (i != 127);
    end
    for (int g = 0; g < FREE_GROUPS; g++) begin
      group_available[g] = (available[8*g +: 8] != 8'h00);
      group_first[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (available[8*g + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    next_free_valid = (group_available != '0);
    next_free_label = '0;
    for (int g = FREE_GROUPS - 1; g >= 0; g--) begin
      if (group_available[g]) begin
        next_free_label = LABEL_BITS'(8*g) | LABEL_BITS'(group_first[g]);
      end
    end
  end

  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      free_valid <= 1'b0;
      free_label <= '0;
    end else begin
      free_valid <= next_free_valid;
      free_label <= next_free_label;
    end
  end

endmodule
