// Ingress

module ondatra_ingress (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [191:0]         in_data,
  input  logic [5:0]           in_phase,
  input  logic                 in_sob,
  input  logic                 in_dmrs,
  input  logic [3:0]           in_beam,
  input  ondatra_pkg::config_t active_config,
  input  logic                 config_hold,
  input  logic                 data_open,
  input  logic                 admit_ok,
  output logic                 ingress_idle,
  output logic                 beam_accepted,
  output logic                 sideband_error,
  output logic                 beat_discarded,
  output logic                 data_accept,
  output logic                 ls_valid,
  output logic [1:0]           ls_symbol,
  output logic [8:0]           ls_pilot,
  output logic [2:0]           ls_phase,
  output logic [95:0]          ls_re,
  output logic                 fit_start,
  output logic [3:0]           fit_beam,
  output logic                 fit_beam_known,
  output logic                 eq_valid,
  output logic [191:0]         eq_re,
  output logic [8:0]           eq_beat,
  output logic [3:0]           eq_symbol,
  output logic                 eq_sos,
  output logic [3:0]           eq_beam
);

  typedef enum logic [1:0] {
    STATE_BOUNDARY,
    STATE_DMRS,
    STATE_GRID_WAIT,
    STATE_DATA
  } state_t;

  localparam int SLOT_SYMBOLS = ondatra_pkg::SLOT_SYMBOLS;
  localparam logic [8:0] LAST_BEAT = 9'(ondatra_pkg::BEATS_PER_SYMBOL - 1);

  // input registers
  logic         input_clk;
  logic         input_valid;
  logic         input_ready;
  logic [191:0] input_data;
  logic [5:0]   input_phase;
  logic         input_sob;
  logic         input_dmrs;
  logic [3:0]   input_beam;

  ondatra_clock_gate u_clock_gate_input (
    .clk       (clk),
    .enable    (in_ready),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data  <= in_data;
    input_phase <= in_phase;
    input_sob   <= in_sob;
    input_dmrs  <= in_dmrs;
    input_beam  <= in_beam;
  end

  always_ff @(posedge clk) begin
    input_valid <= in_valid;
  end

  // position of the beat in the input register, or of the next one
  state_t                  state;
  logic [8:0]              beat_index;
  logic [1:0]              dmrs_symbol;
  logic [3:0]              data_symbol;
  logic [SLOT_SYMBOLS-1:0] data_pending;
  logic [3:0]              data_next;
  logic                    data_none;
  logic [3:0]              beam_index;
  logic                    beam_known;

  // classify the beat
  logic accept;
  logic beat;
  logic at_boundary;
  logic beam_start;
  logic discard;
  logic dmrs_beat;
  logic data_beat;
  logic beat_last;
  logic dmrs_last_symbol;
  logic dmrs_end_here;
  logic dmrs_end_next;
  logic dmrs_done;
  logic symbol_done;
  logic beam_done;

  assign accept           = in_valid & in_ready;
  assign beat             = input_valid & input_ready;
  assign at_boundary      = state == STATE_BOUNDARY;
  assign beam_start       = beat & at_boundary & input_sob;
  assign discard          = beat & at_boundary & !input_sob;
  assign dmrs_beat        = beat & (state == STATE_DMRS);
  assign data_beat        = beat & (state == STATE_DATA);
  assign beat_last        = beat_index == LAST_BEAT;
  assign dmrs_last_symbol = {1'b0, dmrs_symbol} == active_config.dmrs_count - 3'd1;
  assign dmrs_end_here    = dmrs_last_symbol & beat_last;
  assign dmrs_end_next    = dmrs_last_symbol & (beat_index == LAST_BEAT - 9'd1);
  assign dmrs_done        = dmrs_beat & dmrs_end_here;
  assign symbol_done      = data_beat & beat_last;
  assign beam_done        = symbol_done & data_none;

  // sideband checks
  logic beam_in_range;
  logic start_fault;
  logic beat_fault;

  assign beam_in_range = input_beam < active_config.beam_count;
  assign start_fault   = !input_dmrs | !beam_in_range;
  assign beat_fault    = input_sob | (input_beam != beam_index) | (input_dmrs != (state == STATE_DMRS));

  // decide in_ready for the next edge
  logic ready_next;

  always_comb begin
    case (state)
      // keep a beam that starts at this edge running while a new set waits
      STATE_BOUNDARY: begin
        ready_next = beam_start | (accept & in_sob) | !config_hold;
      end
      // pause after the last pilot beat once it is accepted
      STATE_DMRS: begin
        ready_next = !(dmrs_done | (accept & (beat ? dmrs_end_next : dmrs_end_here)));
      end
      STATE_GRID_WAIT: begin
        ready_next = data_open & admit_ok;
      end
      default: begin
        if (beam_done) begin
          ready_next = !config_hold;
        end else begin
          ready_next = !in_ready & admit_ok;
        end
      end
    endcase
  end

  // count beats and symbols
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= STATE_BOUNDARY;
      in_ready    <= 1'b0;
      input_ready <= 1'b0;
      beat_index  <= 9'd0;
      dmrs_symbol <= 2'd0;
    end else begin
      in_ready    <= ready_next;
      input_ready <= in_ready;

      if (beam_start | dmrs_beat | data_beat) begin
        if (beat_last) begin
          beat_index <= 9'd0;
        end else begin
          beat_index <= beat_index + 9'd1;
        end
      end

      if (dmrs_beat & beat_last) begin
        if (dmrs_last_symbol) begin
          dmrs_symbol <= 2'd0;
        end else begin
          dmrs_symbol <= dmrs_symbol + 2'd1;
        end
      end

      case (state)
        STATE_BOUNDARY: begin
          if (beam_start) begin
            state <= STATE_DMRS;
          end
        end
        STATE_DMRS: begin
          if (dmrs_done) begin
            state <= STATE_GRID_WAIT;
          end
        end
        STATE_GRID_WAIT: begin
          if (data_open) begin
            state <= STATE_DATA;
          end
        end
        default: begin
          if (beam_done) begin
            state <= STATE_BOUNDARY;
          end
        end
      endcase
    end
  end

  // slot positions of the DMRS symbols
  logic [SLOT_SYMBOLS-1:0] dmrs_mask;
  logic [3:0]              position;

  always_comb begin
    dmrs_mask = '0;
    for (int k = 0; k < 4; k++) begin
      position = active_config.dmrs_pos[4*k +: 4];
      if (active_config.dmrs_count > 3'(k) && position < 4'(SLOT_SYMBOLS)) begin
        dmrs_mask[position] = 1'b1;
      end
    end
  end

  function automatic logic [3:0] lowest(input logic [SLOT_SYMBOLS-1:0] symbols);
    lowest = 4'd0;
    for (int l = SLOT_SYMBOLS - 1; l >= 0; l--) begin
      if (symbols[l]) begin
        lowest = 4'(l);
      end
    end
  endfunction

  // step through the data symbols in slot order
  always_ff @(posedge clk) begin
    data_next <= lowest(data_pending);
    data_none <= data_pending == '0;

    if (beam_start) begin
      data_pending <= ~dmrs_mask;
    end else if (dmrs_done | symbol_done) begin
      data_pending <= data_pending & ~(SLOT_SYMBOLS'(1) << data_next);
    end

    if (dmrs_done | symbol_done) begin
      data_symbol <= data_next;
    end

    if (beam_start) begin
      beam_index <= input_beam;
      beam_known <= beam_in_range;
    end
  end

  // event pulses for the status counters
  always_ff @(posedge clk) begin
    if (reset) begin
      beam_accepted  <= 1'b0;
      sideband_error <= 1'b0;
      beat_discarded <= 1'b0;
    end else begin
      beam_accepted  <= beam_done;
      sideband_error <= (beam_start & start_fault) | ((dmrs_beat | data_beat) & beat_fault);
      beat_discarded <= discard;
    end
  end

  assign ingress_idle = at_boundary & !in_ready & !beat;

  // pilot subcarrier to LS
  assign ls_valid  = beam_start | dmrs_beat;
  assign ls_symbol = dmrs_symbol;
  assign ls_pilot  = beat_index;
  assign ls_phase  = active_config.comb ? input_phase[5:3] : input_phase[2:0];
  assign ls_re     = active_config.comb ? input_data[191:96] : input_data[95:0];

  assign fit_start      = dmrs_done;
  assign fit_beam       = beam_index;
  assign fit_beam_known = beam_known;

  // data beats east
  assign data_accept = accept & (state == STATE_DATA);

  assign eq_valid  = data_beat;
  assign eq_re     = input_data;
  assign eq_beat   = beat_index;
  assign eq_symbol = data_symbol;
  assign eq_sos    = beat_index == 9'd0;
  assign eq_beam   = beam_index;

endmodule
