// Symbol history: input register, pointers, slip decision and the history macros.
// Every sym edge writes the symbol of the input register (or the blank code) at wp
// and reads entries rp and rp + 1, which lie in adjacent macros. The slip request
// taken at the same edge sets the shift count and the pairing, and one edge later the
// read data register carries both codes with their written flags, s, F and the mark.
module pcc_history (
  input  logic        sym_clk,
  input  logic        rst_dp,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [7:0]  symbol_code,
  input  logic [7:0]  cfg_blank,
  input  logic [12:0] cfg_offset,
  input  logic        offset_load,
  input  logic        slip_advance,
  input  logic        slip_retard,
  output logic [7:0]  read_code [2],
  output logic [1:0]  read_written,
  output logic [1:0]  read_shift,
  output logic        read_flip,
  output logic [1:0]  read_mark,
  output logic [12:0] distance,
  output logic        advance_ok,
  output logic        retard_ok
);

  localparam logic [12:0] WINDOW_LOW = 13'd16;
  localparam logic [12:0] WINDOW_HIGH = 13'd8176;
  localparam logic [12:0] DEFAULT_DISTANCE = 13'd64;

  logic        input_valid;
  logic [7:0]  input_code;
  logic [12:0] write_pointer;
  logic [12:0] read_pointer;
  logic [13:0] fill;
  logic        flip;

  // read issue stage
  logic [1:0]  issue_shift;
  logic [1:0]  issue_mark;
  logic [1:0]  issue_written;
  logic [2:0]  issue_bank;

  // slip decision
  logic        slip;
  logic [1:0]  shift;

  assign slip = slip_advance | slip_retard;

  always_comb begin
    shift = 2'd1;
    if (slip_advance) begin
      shift = flip ? 2'd2 : 2'd1;
    end else if (slip_retard) begin
      shift = flip ? 2'd1 : 2'd0;
    end
  end

  // The slip request comes from smp logic half a sym period before the edge,
  // so the pointer and distance are formed for every shift count in advance
  // and the request only selects among them.
  logic [12:0] pointer_step;
  logic [12:0] distance_step;
  logic [12:0] pointer_plus_one;
  logic [12:0] pointer_plus_two;
  logic [12:0] distance_plus_one;
  logic [12:0] distance_minus_one;

  assign pointer_plus_one = read_pointer + 13'd1;
  assign pointer_plus_two = read_pointer + 13'd2;
  assign distance_plus_one = distance + 13'd1;
  assign distance_minus_one = distance - 13'd1;

  always_comb begin
    case (shift)
      2'd0: begin
        pointer_step = read_pointer;
        distance_step = distance_plus_one;
      end
      2'd2: begin
        pointer_step = pointer_plus_two;
        distance_step = distance_minus_one;
      end
      default: begin
        pointer_step = pointer_plus_one;
        distance_step = distance;
      end
    endcase
  end

  // distance after a DELAY_OFFSET write
  logic [12:0] offset_distance;

  always_comb begin
    offset_distance = cfg_offset;
    if (cfg_offset < WINDOW_LOW) begin
      offset_distance = WINDOW_LOW;
    end else if (cfg_offset > WINDOW_HIGH) begin
      offset_distance = WINDOW_HIGH;
    end
  end

  // written since reset, with wp and fill before the edge
  logic [1:0]  written;

  assign written[0] = (distance != 13'd0) && ({1'b0, distance} <= fill);
  assign written[1] = (distance_minus_one != 13'd0) && ({1'b0, distance_minus_one} <= fill);

  // pointers, fill count and pairing
  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      input_valid <= 1'b0;
      input_code <= 8'd0;
      write_pointer <= 13'd0;
      read_pointer <= -DEFAULT_DISTANCE;
      distance <= DEFAULT_DISTANCE;
      fill <= 14'd0;
      flip <= 1'b0;
    end else begin
      input_valid <= symbol_valid;
      input_code <= symbol_code;
      write_pointer <= write_pointer + 13'd1;
      if (!fill[13]) begin
        fill <= fill + 14'd1;
      end
      if (offset_load) begin
        read_pointer <= write_pointer + 13'd1 - offset_distance;
        distance <= offset_distance;
      end else begin
        read_pointer <= pointer_step;
        distance <= distance_step;
      end
      flip <= flip ^ slip;
    end
  end

  // read issue register
  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      issue_shift <= 2'd0;
      issue_mark <= 2'd0;
      issue_written <= 2'd0;
      issue_bank <= 3'd0;
    end else begin
      issue_shift <= shift;
      issue_mark <= {slip_retard & ~slip_advance, slip_advance};
      issue_written <= written;
      issue_bank <= read_pointer[2:0];
    end
  end

  assign advance_ok = !(flip && distance <= WINDOW_LOW);
  assign retard_ok = !(!flip && distance >= WINDOW_HIGH);

  // history macros, interleaved by the low pointer bits
  logic [7:0] write_code;
  logic [2:0] second_bank;
  logic [7:0] bank_data [8];

  assign write_code = input_valid ? input_code : cfg_blank;
  assign second_bank = pointer_plus_one[2:0];

  for (genvar bank = 0; bank < 8; bank++) begin : ram
    logic       write_enable;
    logic       read_enable;
    logic [9:0] read_row;

    assign write_enable = !rst_dp && write_pointer[2:0] == 3'(bank);
    assign read_enable = read_pointer[2:0] == 3'(bank) || second_bank == 3'(bank);

    // Entry rp + 1 moves to the next row only when it wraps into macro 0.
    if (bank == 0) begin : wrap
      assign read_row = (read_pointer[2:0] == 3'd7) ? pointer_plus_one[12:3] : read_pointer[12:3];
    end else begin : same
      assign read_row = read_pointer[12:3];
    end

    pcc_history_ram u_ram (
      .clk           (sym_clk),
      .test_enable   (scan_en),
      .write_enable  (write_enable),
      .write_address (write_pointer[12:3]),
      .write_data    (write_code),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (bank_data[bank])
    );
  end

  // read data register
  always_ff @(posedge sym_clk) begin
    if (rst_dp) begin
      read_code[0] <= 8'd0;
      read_code[1] <= 8'd0;
      read_written <= 2'd0;
      read_shift <= 2'd0;
      read_flip <= 1'b0;
      read_mark <= 2'd0;
    end else begin
      read_code[0] <= bank_data[issue_bank];
      read_code[1] <= bank_data[issue_bank + 3'd1];
      read_written <= issue_written;
      read_shift <= issue_shift;
      read_flip <= flip;
      read_mark <= issue_mark;
    end
  end

endmodule
