// Tile bank

module tile_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [8:0]  write_addr,
  input  logic        write_half,
  input  logic [31:0] write_data,

  input  logic        read_valid,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data
);

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        mask_low;
  logic        mask_high;
  logic [63:0] sram_rdata;

  // Register the macro inputs, writes ahead of reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_addr   <= '0;
      mask_low    <= 1'b0;
      mask_high   <= 1'b0;
    end else begin
      sram_enable <= write_valid || read_valid;
      sram_write  <= write_valid;
      sram_addr   <= write_valid ? write_addr : read_addr;
      if (write_valid) begin
        mask_low  <= !write_half;
        mask_high <= write_half;
      end
    end
  end

  // Hold one copy of the word and mask bits. The layout adds a hold delay on
  // each macro pin after the fan-out.
  always_ff @(posedge clk) begin
    sram_wdata <= write_data;
  end

  sram_512x64 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata ({sram_wdata, sram_wdata}),
    .wmask ({{32{mask_high}}, {32{mask_low}}}),
    .rdata (sram_rdata)
  );

  // Capture read data at the macro pins. The macro holds its output until the
  // next read, so the register loads every cycle and needs no enable.
  always_ff @(posedge clk) begin
    read_data <= sram_rdata;
  end

  // Check that a read loads the address register in the next cycle
  read_address : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid && !write_valid |=> sram_enable && !sram_write && (sram_addr == $past(read_addr)));

endmodule
