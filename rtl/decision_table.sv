module decision_table
  import straw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        kick_valid,
  input  logic [3:0]  kick_slot,
  input  logic [11:0] kick_key,
  input  logic [1:0]  kick_region,
  input  close_t      kick_close,

  output logic        trig_valid,
  output logic [31:0] trig_data
);

  typedef struct packed {
    logic       best_valid;
    logic [11:0] best_key;
    logic [1:0] best_region;
    logic [2:0] count0;
    logic [2:0] count1;
    logic [2:0] count2;
    logic [2:0] count3;
  } entry_t;

  logic [SLOTS-1:0] update_select;
  logic [SLOTS-1:0] close_select;
  logic [11:0]      key;
  logic [1:0]       region;
  logic             close_valid;
  logic [3:0]       close_slot;
  logic             close_lost;
  logic             same_slot;

  entry_t entry [SLOTS];
  entry_t update_entry;
  entry_t updated_entry;
  entry_t close_entry;
  entry_t emitted_entry;

  // input register with one-hot slot selects, so the loop sees no decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_select <= '0;
      close_select <= '0;
      close_valid <= 1'b0;
      same_slot <= 1'b0;
    end else begin
      update_select <= kick_valid ? SLOTS'(1) << kick_slot : '0;
      close_select <= kick_close.valid ? SLOTS'(1) << kick_close.slot : '0;
      close_valid <= kick_close.valid;
      same_slot <= kick_valid && kick_close.valid && kick_slot == kick_close.slot;
    end
  end

  always_ff @(posedge clk) begin
    key <= kick_key;
    region <= kick_region;
    close_slot <= kick_close.slot;
    close_lost <= kick_close.lost;
  end

  // loop read
  always_comb begin
    update_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      update_entry = update_entry | (entry[i] & {$bits(entry_t){update_select[i]}});
    end
  end

  // best compare and region count
  always_comb begin
    updated_entry = update_entry;
    if (!update_entry.best_valid || key < update_entry.best_key) begin
      updated_entry.best_valid = 1'b1;
      updated_entry.best_key = key;
      updated_entry.best_region = region;
    end
    if (region == 2'd0 && update_entry.count0 != 3'd7) begin
      updated_entry.count0 = update_entry.count0 + 3'd1;
    end
    if (region == 2'd1 && update_entry.count1 != 3'd7) begin
      updated_entry.count1 = update_entry.count1 + 3'd1;
    end
    if (region == 2'd2 && update_entry.count2 != 3'd7) begin
      updated_entry.count2 = update_entry.count2 + 3'd1;
    end
    if (region == 2'd3 && update_entry.count3 != 3'd7) begin
      updated_entry.count3 = update_entry.count3 + 3'd1;
    end
  end

  // slot entries, each behind its own clock gate
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic gated_clk;

    // open during reset so that an entry also clears on a clock edge, not only on the reset's falling edge
    clock_gate u_gate (
      .clk         (clk),
      .enable      (update_select[i] || close_select[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (close_select[i]) begin
        entry[i] <= '0;
      end else if (update_select[i]) begin
        entry[i] <= updated_entry;
      end
    end
  end

  // close read, outside the loop
  always_comb begin
    close_entry = '0;
    for (int i = 0; i < SLOTS; i++) begin
      close_entry = close_entry | (entry[i] & {$bits(entry_t){close_select[i]}});
    end
  end

  assign emitted_entry = same_slot ? updated_entry : close_entry;

  // primitive
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= close_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_data <= '0;
    end else if (close_valid) begin
      trig_data <= {close_slot,
                    emitted_entry.count0,
                    emitted_entry.count1,
                    emitted_entry.count2,
                    emitted_entry.count3,
                    close_lost,
                    emitted_entry.best_valid,
                    emitted_entry.best_region,
                    emitted_entry.best_key};
    end
  end

endmodule
