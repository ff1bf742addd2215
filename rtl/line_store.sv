// Line store: the three newest lines of each stream in four column-interleaved banks
//
// Every pixel reads its column word, and two cycles later the word goes back with the oldest
// line dropped and the live pixel added. Consecutive columns sit in different banks, so the
// write-back normally finds its bank idle. At a line wrap it can meet a read of its own bank.
// It then waits in that bank's holding register and goes in at the next cycle without a read.
// The read path is macro address, macro output register and bank-selected tap register, and it
// never stops. A second, lower-priority reader (the transposed chroma) takes a bank that the live
// stream leaves free, and its word passes through the same output register a cycle later. Bits
// [61:60] of every word written carry the writing line's number modulo 4, so that this reader can
// tell the layout.
module line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        ipix_valid,
  input  logic        ipix_ready,
  input  logic [1:0]  ipix_bank,
  input  logic [8:0]  ipix_row,
  input  logic [19:0] ipix_data,
  input  logic [12:0] ipix_line,
  input  logic        ipix_first_line,
  input  logic        ipix_line_last,
  input  logic        ipix_drain,
  output logic [59:0] tap_word,
  output logic [19:0] tap_live,
  input  logic [1:0]       cread_valid,
  input  logic [1:0][1:0]  cread_bank,
  input  logic [1:0][8:0]  cread_row,
  output logic [3:0]       cread_free,
  output logic [1:0][31:0] cread_word
);

  logic        read_now;
  logic [3:0]  bank_read;
  logic [3:0]  new_write;
  logic [3:0]  write_held;
  logic [3:0]  write_new;
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [3:0]  chroma_read;
  logic [8:0]  macro_address [4];
  logic [63:0] macro_write_data [4];
  logic [63:0] macro_read_data [4];

  logic        read_valid;
  logic [1:0]  read_bank;
  logic [8:0]  read_row;
  logic [19:0] read_live;
  logic        read_first_line;
  logic        read_drain;
  logic        read_forward;
  logic        read_line_last;
  logic        read_wrap;
  logic [1:0]  read_tag;

  logic        out_valid;
  logic [1:0]  out_bank;
  logic [8:0]  out_row;
  logic [19:0] out_live;
  logic        out_first_line;
  logic        out_drain;
  logic [1:0]  out_tag;
  logic [61:0] bank_out [4];

  logic [3:0]  held_valid;
  logic [8:0]  held_row [4];
  logic [19:0] held_live [4];
  logic [3:0]  held_first_line;
  logic [1:0]  held_tag [4];
  logic [59:0] held_word [4];
  logic [19:0] back_live [4];
  logic [59:0] back_word [4];

  logic        forward_new;
  logic        forward_held;

  logic [3:0]      chroma_load;
  logic [1:0][1:0] chroma_load_bank;
  logic [1:0][1:0] chroma_out_bank;

  assign read_now = ipix_valid & ipix_ready;

  // bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = read_now & (ipix_bank == b[1:0]);
      new_write[b] = out_valid & (out_bank == b[1:0]);
      write_held[b] = ~bank_read[b] & held_valid[b];
      write_new[b] = ~bank_read[b] & ~held_valid[b] & new_write[b];
      chroma_read[b] = (cread_valid[0] & (cread_bank[0] == b[1:0])) | (cread_valid[1] & (cread_bank[1] == b[1:0]));
      macro_enable[b] = bank_read[b] | write_held[b] | write_new[b] | chroma_read[b];
      macro_write[b] = write_held[b] | write_new[b];
    end
  end

  // chroma reads
  // The word read in the last cycle goes back in the next. Across a line end it can meet a read of
  // its bank and wait in the holding register, which takes its stored lines from the bank's output
  // register, so a chroma word must not land there and that bank is not read for chroma.
  assign read_wrap = read_line_last | (read_now & ipix_line_last);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cread_free[b] = ~flush & ~bank_read[b] & ~held_valid[b] & ~new_write[b]
                    & ~(read_valid & read_wrap & (read_bank == b[1:0]));
    end
  end

  // write-back words
  // A drain line has no live pixel, so the newest stored pixel stands in for it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      back_live[b] = out_drain ? bank_out[b][19:0] : out_live;
      back_word[b] = out_first_line ? {3{back_live[b]}} : {bank_out[b][39:0], back_live[b]};
      held_word[b] = held_first_line[b] ? {3{held_live[b]}} : {bank_out[b][39:0], held_live[b]};
    end
  end

  // macro address and data
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (bank_read[b]) begin
        macro_address[b] = ipix_row;
      end else if (chroma_read[b]) begin
        macro_address[b] = (cread_valid[0] & (cread_bank[0] == b[1:0])) ? cread_row[0] : cread_row[1];
      end else if (held_valid[b]) begin
        macro_address[b] = held_row[b];
      end else begin
        macro_address[b] = out_row;
      end
      macro_write_data[b] = held_valid[b] ? {2'd0, held_tag[b], held_word[b]} : {2'd0, out_tag, back_word[b]};
    end
  end

  // holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 4'd0;
    end else if (flush) begin
      held_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (new_write[b] & (bank_read[b] | held_valid[b])) begin
          held_valid[b] <= 1'b1;
        end else if (write_held[b]) begin
          held_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (new_write[b] & (bank_read[b] | held_valid[b])) begin
        held_row[b] <= out_row;
        held_live[b] <= back_live[b];
        held_first_line[b] <= out_first_line;
        held_tag[b] <= out_tag;
      end
    end
  end

  // read of a row whose write is still held
  // The row is compared with the holding register as it will be after this edge, which
  // includes a write-back that is being parked by this very read.
  assign forward_new = new_write[ipix_bank] & (out_row == ipix_row);
  assign forward_held = ~new_write[ipix_bank] & held_valid[ipix_bank] & (held_row[ipix_bank] == ipix_row);

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (flush) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= ipix_bank;
    read_live <= ipix_data;
    read_first_line <= ipix_first_line;
    read_line_last <= ipix_line_last;
    read_drain <= ipix_drain;
    read_forward <= forward_new | forward_held;
    read_row <= ipix_row;
    read_tag <= ipix_line[1:0];
  end

  // macro output stage
  always_ff @(posedge clk) begin
    out_bank <= read_bank;
    out_row <= read_row;
    out_live <= read_live;
    out_first_line <= read_first_line;
    out_drain <= read_drain;
    out_tag <= read_tag;
    for (int b = 0; b < 4; b++) begin
      if (read_valid & (read_bank == b[1:0])) begin
        bank_out[b] <= read_forward ? {held_tag[b], held_word[b]} : macro_read_data[b][61:0];
      end else if (chroma_load[b]) begin
        bank_out[b] <= macro_read_data[b][61:0];
      end
    end
  end

  // chroma read stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_load <= 4'd0;
    end else begin
      chroma_load <= chroma_read;
    end
  end

  always_ff @(posedge clk) begin
    chroma_load_bank <= cread_bank;
    chroma_out_bank <= chroma_load_bank;
  end

  // chroma fields of each stored line, and the tag
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      cread_word[i] = {bank_out[chroma_out_bank[i]][61:60], bank_out[chroma_out_bank[i]][59:50],
                       bank_out[chroma_out_bank[i]][39:30], bank_out[chroma_out_bank[i]][19:10]};
    end
  end

  // bank select stage
  always_ff @(posedge clk) begin
    if (out_valid) begin
      tap_word <= bank_out[out_bank][59:0];
      tap_live <= out_drain ? bank_out[out_bank][19:0] : out_live;
    end
  end

  // banks
  sram_512x64 u_bank0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  sram_512x64 u_bank1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  sram_512x64 u_bank2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  sram_512x64 u_bank3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

  // one access per bank and cycle
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[b] && macro_write[b]));
    assert property (@(posedge clk) disable iff (!rst_n) !(chroma_read[b] && !cread_free[b]));
    assert property (@(posedge clk) disable iff (!rst_n) !(chroma_load[b] && read_valid && read_bank == b));
  end

endmodule
