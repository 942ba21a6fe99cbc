// ====================================================================
// svx_merge.sv: merge update, write in flight and touched bits
// ====================================================================

module svx_merge
  import svx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // module, edge I+3
  input  logic                         map_valid,
  input  logic                         map_keep,
  input  logic                         map_bank,
  input  logic [7:0]                   map_tag,
  input  logic [6:0]                   map_module,

  // ranges, edge I+6
  input  logic [10:0]                  range_strip_lo,
  input  logic [10:0]                  range_strip_hi,
  input  logic [10:0]                  range_z_lo,
  input  logic [10:0]                  range_z_hi,

  // bank ports of the pipeline, read data without the module field
  output logic [1:0]                   read_enable,
  output logic [6:0]                   read_address,
  input  logic [1:0][51:0]             read_data,
  output logic [1:0]                   write_enable,
  output logic [6:0]                   write_address,
  output logic [58:0]                  write_entry,

  // touched bits and drain clear
  output logic [1:0][MODULES-1:0]      touched,
  input  logic                         clear_enable,
  input  logic                         clear_bank,
  input  logic [MODULES-1:0]           clear_mask,

  output logic                         lat_done,
  output logic [1:0]                   bank_busy
);

  // tag and ranges of an entry
  localparam int DATA_BITS = 52;

  // write register, edge I+7
  logic write_valid;
  logic write_bank;

  // ------------------------------------------------------------------
  // Read address stage
  // ------------------------------------------------------------------

  // The write that commits on the edge that samples the read address is
  // captured beside the read, because the bank returns undefined data for
  // an address written on the same edge. It also stands in for its own
  // touched bit, which is set on that edge. Writes of the three edges
  // after it belong to other layers.
  logic                 read_valid;
  logic                 read_keep;
  logic                 read_bank;
  logic [7:0]           read_tag;
  logic [6:0]           read_module;
  logic                 read_touched;
  logic                 read_forward;
  logic [DATA_BITS-1:0] read_forward_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = map_valid && map_keep && map_bank == 1'(b);
    end
  end

  assign read_address = map_module;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      read_keep         <= 1'b0;
      read_bank         <= 1'b0;
      read_tag          <= '0;
      read_module       <= '0;
      read_touched      <= 1'b0;
      read_forward      <= 1'b0;
      read_forward_data <= '0;
    end else begin
      read_valid        <= map_valid;
      read_keep         <= map_keep;
      read_bank         <= map_bank;
      read_tag          <= map_tag;
      read_module       <= map_module;
      read_touched      <= touched[map_bank][map_module];
      read_forward      <= write_valid && write_bank == map_bank && write_address == map_module;
      read_forward_data <= {write_entry[58:MRG_STRIP_LO], write_entry[MRG_TAG +: 8]};
    end
  end

  // ------------------------------------------------------------------
  // Merge data stage
  // ------------------------------------------------------------------

  logic                 data_valid;
  logic                 data_keep;
  logic                 data_bank;
  logic [7:0]           data_tag;
  logic [6:0]           data_module;
  logic                 data_live;
  logic [DATA_BITS-1:0] data_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      data_keep   <= 1'b0;
      data_bank   <= 1'b0;
      data_tag    <= '0;
      data_module <= '0;
      data_live   <= 1'b0;
      data_entry  <= '0;
    end else begin
      data_valid  <= read_valid;
      data_keep   <= read_keep;
      data_bank   <= read_bank;
      data_tag    <= read_tag;
      data_module <= read_module;
      data_live   <= read_forward || read_touched;
      data_entry  <= read_forward ? read_forward_data : read_data[read_bank];
    end
  end

  // ------------------------------------------------------------------
  // Range stage
  // ------------------------------------------------------------------

  logic                 range_valid;
  logic                 range_keep;
  logic                 range_bank;
  logic [7:0]           range_tag;
  logic [6:0]           range_module;
  logic                 range_live;
  logic [DATA_BITS-1:0] range_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid  <= 1'b0;
      range_keep   <= 1'b0;
      range_bank   <= 1'b0;
      range_tag    <= '0;
      range_module <= '0;
      range_live   <= 1'b0;
      range_entry  <= '0;
    end else begin
      range_valid  <= data_valid;
      range_keep   <= data_keep;
      range_bank   <= data_bank;
      range_tag    <= data_tag;
      range_module <= data_module;
      range_live   <= data_live;
      range_entry  <= data_entry;
    end
  end

  // ------------------------------------------------------------------
  // Update
  // ------------------------------------------------------------------

  logic [7:0]  old_tag;
  logic [10:0] old_strip_lo;
  logic [10:0] old_strip_hi;
  logic [10:0] old_z_lo;
  logic [10:0] old_z_hi;
  logic [7:0]  new_tag;
  logic [10:0] new_strip_lo;
  logic [10:0] new_strip_hi;
  logic [10:0] new_z_lo;
  logic [10:0] new_z_hi;

  assign {old_z_hi, old_z_lo, old_strip_hi, old_strip_lo, old_tag} = range_entry;

  assign new_tag      = range_live ? old_tag : range_tag;
  assign new_strip_lo = range_live && old_strip_lo < range_strip_lo ? old_strip_lo : range_strip_lo;
  assign new_strip_hi = range_live && old_strip_hi > range_strip_hi ? old_strip_hi : range_strip_hi;
  assign new_z_lo     = range_live && old_z_lo < range_z_lo ? old_z_lo : range_z_lo;
  assign new_z_hi     = range_live && old_z_hi > range_z_hi ? old_z_hi : range_z_hi;

  logic [58:0] update_entry;

  always_comb begin
    update_entry                     = '0;
    update_entry[MRG_TAG +: 8]       = new_tag;
    update_entry[MRG_MODULE +: 7]    = range_module;
    update_entry[MRG_STRIP_LO +: 11] = new_strip_lo;
    update_entry[MRG_STRIP_HI +: 11] = new_strip_hi;
    update_entry[MRG_Z_LO +: 11]     = new_z_lo;
    update_entry[MRG_Z_HI +: 11]     = new_z_hi;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_bank    <= 1'b0;
      write_address <= '0;
      write_entry   <= '0;
      lat_done      <= 1'b0;
    end else begin
      write_valid   <= range_valid && range_keep;
      write_bank    <= range_bank;
      write_address <= range_module;
      write_entry   <= update_entry;
      lat_done      <= range_valid && range_module[6:5] == 2'd3;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = write_valid && write_bank == 1'(b);
    end
  end

  // ------------------------------------------------------------------
  // Touched bits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < MODULES; m++) begin
          if (write_enable[b] && write_address == 7'(m)) begin
            touched[b][m] <= 1'b1;
          end else if (clear_enable && clear_bank == 1'(b) && clear_mask[m]) begin
            touched[b][m] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Bank occupancy
  // ------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = (read_valid && read_bank == 1'(b))
                  || (data_valid && data_bank == 1'(b))
                  || (range_valid && range_bank == 1'(b))
                  || (write_valid && write_bank == 1'(b));
    end
  end

endmodule
