// Slice request port, two entries

module tcc_request_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [77:0] req_data,
  output logic        head_valid,
  output logic [77:0] head_data,
  input  logic        take
);

  logic [1:0]  full;
  logic        write_pointer;
  logic        read_pointer;
  logic        load;
  logic [77:0] entry_data [2];

  // Accept while an entry is empty
  assign req_ready = !(&full);
  assign load = req_valid && req_ready;
  assign head_valid = full[read_pointer];
  assign head_data = entry_data[read_pointer];

  // Advance pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (load) begin
        full[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (take) begin
        full[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // Hold each entry
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_load;
    logic        gated_clk;
    logic [77:0] data;

    assign entry_load = load && (write_pointer == entry[0]);

    tcc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (entry_load) begin
        data <= req_data;
      end
    end

    assign entry_data[entry] = data;
  end

  // synopsys translate_off
  // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
  // random, so one low sample does not show that the reset has acted.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (reset_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(take && !head_valid)) else $error("tcc_request_port: take without a word");
    end
  end
  // synopsys translate_on

endmodule
