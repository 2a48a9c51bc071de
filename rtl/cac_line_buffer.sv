module cac_line_buffer (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                word_valid,
  output logic                                word_ready,
  input  logic [63:0]                         word_data,
  input  logic [3:0]                          word_slot,
  input  logic [8:0]                          word_index,
  input  logic                                word_line_end,
  input  logic                                word_frame_end,
  input  logic                                word_open,

  output logic                                line_written,
  output logic                                frame_written,
  output logic                                busy,

  input  logic [1:0]                          read_bank,
  input  logic [1:0][7:0]                     read_address,
  input  logic [cac_pkg::LINE_SLOTS-1:0]      read_slots,

  input  logic [cac_pkg::WINDOW_ROWS-1:0][cac_pkg::LINE_SLOTS-1:0] fill_map,
  output logic [cac_pkg::WINDOW_ROWS-1:0][127:0] row_data
);

  import cac_pkg::*;

  localparam int MACROS = 2 * LINE_SLOTS;

  // write stage
  logic              write_valid;
  logic [63:0]       write_data;
  logic [MACROS-1:0] write_macro;
  logic [7:0]        write_address;
  logic              write_line_end;
  logic              write_frame_end;
  logic [MACROS-1:0] macro_read;
  logic              write_done;

  // a read of the same macro in the same cycle wins, and the write tries again
  assign write_done = write_valid && ((write_macro & macro_read) == '0);
  assign word_ready = (!write_valid || write_done) && word_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (word_ready) begin
      write_valid <= word_valid;
    end else if (write_done) begin
      write_valid <= 1'b0;
    end
  end

  logic write_clk;

  cac_clock_gate u_write_gate (
    .clk(clk),
    .enable(word_ready && word_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= word_data;
    for (int macro = 0; macro < MACROS; macro++) begin
      write_macro[macro] <= (word_slot == 4'(macro / 2)) && (word_index[0] == 1'(macro % 2));
    end
    write_address <= word_index[8:1];
    write_line_end <= word_line_end;
    write_frame_end <= word_frame_end;
  end

  assign line_written = write_done && write_line_end;
  assign frame_written = write_done && write_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= write_valid;
    end
  end

  // macro controls
  logic [MACROS-1:0]       macro_enable;
  logic [MACROS-1:0]       macro_write;
  logic [MACROS-1:0][7:0]  macro_address;
  logic [MACROS-1:0][63:0] macro_read_data;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_read[macro] = read_bank[macro % 2] && read_slots[macro / 2];
      macro_write[macro] = write_valid && write_macro[macro] && !macro_read[macro];
      macro_enable[macro] = macro_read[macro] || macro_write[macro];
      macro_address[macro] = macro_read[macro] ? read_address[macro % 2] : write_address;
    end
  end

  // macros
  cac_sram_256x64 u_ram_0 (
    .clk(clk),
    .chip_enable(macro_enable[0]),
    .write_enable(macro_write[0]),
    .address(macro_address[0]),
    .write_data(write_data),
    .read_data(macro_read_data[0])
  );

  cac_sram_256x64 u_ram_1 (
    .clk(clk),
    .chip_enable(macro_enable[1]),
    .write_enable(macro_write[1]),
    .address(macro_address[1]),
    .write_data(write_data),
    .read_data(macro_read_data[1])
  );

  cac_sram_256x64 u_ram_2 (
    .clk(clk),
    .chip_enable(macro_enable[2]),
    .write_enable(macro_write[2]),
    .address(macro_address[2]),
    .write_data(write_data),
    .read_data(macro_read_data[2])
  );

  cac_sram_256x64 u_ram_3 (
    .clk(clk),
    .chip_enable(macro_enable[3]),
    .write_enable(macro_write[3]),
    .address(macro_address[3]),
    .write_data(write_data),
    .read_data(macro_read_data[3])
  );

  cac_sram_256x64 u_ram_4 (
    .clk(clk),
    .chip_enable(macro_enable[4]),
    .write_enable(macro_write[4]),
    .address(macro_address[4]),
    .write_data(write_data),
    .read_data(macro_read_data[4])
  );

  cac_sram_256x64 u_ram_5 (
    .clk(clk),
    .chip_enable(macro_enable[5]),
    .write_enable(macro_write[5]),
    .address(macro_address[5]),
    .write_data(write_data),
    .read_data(macro_read_data[5])
  );

  cac_sram_256x64 u_ram_6 (
    .clk(clk),
    .chip_enable(macro_enable[6]),
    .write_enable(macro_write[6]),
    .address(macro_address[6]),
    .write_data(write_data),
    .read_data(macro_read_data[6])
  );

  cac_sram_256x64 u_ram_7 (
    .clk(clk),
    .chip_enable(macro_enable[7]),
    .write_enable(macro_write[7]),
    .address(macro_address[7]),
    .write_data(write_data),
    .read_data(macro_read_data[7])
  );

  cac_sram_256x64 u_ram_8 (
    .clk(clk),
    .chip_enable(macro_enable[8]),
    .write_enable(macro_write[8]),
    .address(macro_address[8]),
    .write_data(write_data),
    .read_data(macro_read_data[8])
  );

  cac_sram_256x64 u_ram_9 (
    .clk(clk),
    .chip_enable(macro_enable[9]),
    .write_enable(macro_write[9]),
    .address(macro_address[9]),
    .write_data(write_data),
    .read_data(macro_read_data[9])
  );

  cac_sram_256x64 u_ram_10 (
    .clk(clk),
    .chip_enable(macro_enable[10]),
    .write_enable(macro_write[10]),
    .address(macro_address[10]),
    .write_data(write_data),
    .read_data(macro_read_data[10])
  );

  cac_sram_256x64 u_ram_11 (
    .clk(clk),
    .chip_enable(macro_enable[11]),
    .write_enable(macro_write[11]),
    .address(macro_address[11]),
    .write_data(write_data),
    .read_data(macro_read_data[11])
  );

  cac_sram_256x64 u_ram_12 (
    .clk(clk),
    .chip_enable(macro_enable[12]),
    .write_enable(macro_write[12]),
    .address(macro_address[12]),
    .write_data(write_data),
    .read_data(macro_read_data[12])
  );

  cac_sram_256x64 u_ram_13 (
    .clk(clk),
    .chip_enable(macro_enable[13]),
    .write_enable(macro_write[13]),
    .address(macro_address[13]),
    .write_data(write_data),
    .read_data(macro_read_data[13])
  );

  cac_sram_256x64 u_ram_14 (
    .clk(clk),
    .chip_enable(macro_enable[14]),
    .write_enable(macro_write[14]),
    .address(macro_address[14]),
    .write_data(write_data),
    .read_data(macro_read_data[14])
  );

  cac_sram_256x64 u_ram_15 (
    .clk(clk),
    .chip_enable(macro_enable[15]),
    .write_enable(macro_write[15]),
    .address(macro_address[15]),
    .write_data(write_data),
    .read_data(macro_read_data[15])
  );

  cac_sram_256x64 u_ram_16 (
    .clk(clk),
    .chip_enable(macro_enable[16]),
    .write_enable(macro_write[16]),
    .address(macro_address[16]),
    .write_data(write_data),
    .read_data(macro_read_data[16])
  );

  cac_sram_256x64 u_ram_17 (
    .clk(clk),
    .chip_enable(macro_enable[17]),
    .write_enable(macro_write[17]),
    .address(macro_address[17]),
    .write_data(write_data),
    .read_data(macro_read_data[17])
  );

  cac_sram_256x64 u_ram_18 (
    .clk(clk),
    .chip_enable(macro_enable[18]),
    .write_enable(macro_write[18]),
    .address(macro_address[18]),
    .write_data(write_data),
    .read_data(macro_read_data[18])
  );

  cac_sram_256x64 u_ram_19 (
    .clk(clk),
    .chip_enable(macro_enable[19]),
    .write_enable(macro_write[19]),
    .address(macro_address[19]),
    .write_data(write_data),
    .read_data(macro_read_data[19])
  );

  cac_sram_256x64 u_ram_20 (
    .clk(clk),
    .chip_enable(macro_enable[20]),
    .write_enable(macro_write[20]),
    .address(macro_address[20]),
    .write_data(write_data),
    .read_data(macro_read_data[20])
  );

  cac_sram_256x64 u_ram_21 (
    .clk(clk),
    .chip_enable(macro_enable[21]),
    .write_enable(macro_write[21]),
    .address(macro_address[21]),
    .write_data(write_data),
    .read_data(macro_read_data[21])
  );

  cac_sram_256x64 u_ram_22 (
    .clk(clk),
    .chip_enable(macro_enable[22]),
    .write_enable(macro_write[22]),
    .address(macro_address[22]),
    .write_data(write_data),
    .read_data(macro_read_data[22])
  );

  cac_sram_256x64 u_ram_23 (
    .clk(clk),
    .chip_enable(macro_enable[23]),
    .write_enable(macro_write[23]),
    .address(macro_address[23]),
    .write_data(write_data),
    .read_data(macro_read_data[23])
  );

  // read staging
  // Read data is valid only in the cycle after the read, so it is always captured then.
  logic [MACROS-1:0]       read_last;
  logic [MACROS-1:0][63:0] capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= '0;
    end else begin
      read_last <= macro_read;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_capture
    logic        capture_clk;
    logic [63:0] staged;

    cac_clock_gate u_gate (
      .clk(clk),
      .enable(read_last[macro]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      staged <= macro_read_data[macro];
    end

    assign capture[macro] = staged;
  end

  // slot to row steering
  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      row_data[row] = '0;
      for (int slot = 0; slot < LINE_SLOTS; slot++) begin
        row_data[row] |= {128{fill_map[row][slot]}} & {capture[2*slot+1], capture[2*slot]};
      end
    end
  end

endmodule
