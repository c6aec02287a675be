// ----------------------------------------------------------------------------
// cm_formatter.sv : zero-suppressed event frames on the readout line
// ----------------------------------------------------------------------------

module cm_formatter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        busy,
  input  wire        seu_flag,
  input  wire        event_ready,
  input  wire [11:0] event_l1id,
  input  wire        event_empty,
  input  wire        event_l1id_invalid,
  input  wire        event_overflow,
  output wire        event_pop,
  output logic       read_request,
  output logic [1:0] read_word,
  input  wire        read_grant,
  input  wire        read_loaded,
  output logic [3:0] byte_index,
  output logic [1:0] byte_c_select,
  input  wire [7:0]  byte_d,
  input  wire [7:0]  byte_t,
  input  wire [7:0]  byte_c,
  input  wire [7:0]  nonzero_d,
  input  wire [7:0]  nonzero_t,
  input  wire [7:0]  parity_d,
  input  wire [7:0]  parity_t,
  input  wire [7:0]  parity_c,
  output wire        ro_d,
  output wire        ro_busy
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    START,
    FRAME,
    GAP
  } state_t;

  // Next byte to enter the shift register
  typedef enum logic [3:0] {
    HEAD1,
    HEAD2,
    HEAD3,
    MASK_HIGH,
    MASK_LOW,
    DATA,
    CAND0,
    CAND1,
    CRC,
    DONE
  } item_t;

  state_t      state;
  item_t       item;
  logic [7:0]  shift;
  logic [2:0]  bit_count;
  logic [7:0]  crc;
  logic [1:0]  block;
  logic [15:0] remaining;
  logic        parity_error;
  logic [1:0]  fetch_loaded;
  logic        ro_d_q;
  logic        ro_busy_q;
  logic        busy_seen;
  logic        seu_seen;

  // ------------------------------------------------------------------------
  // Byte sources
  // ------------------------------------------------------------------------

  logic [15:0] mask;
  logic [3:0]  lowest;
  logic        data_in_d;
  logic [7:0]  data_byte;
  logic [7:0]  crc_next;

  assign mask = {nonzero_t[7:6], nonzero_d[7:6], nonzero_t[5:0], nonzero_d[5:0]};

  always_comb begin
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (remaining[i])
        lowest = 4'(i);
  end

  assign data_in_d = (byte_index < 4'd6) || (byte_index[3:1] == 3'b110);
  assign data_byte = data_in_d ? byte_d : byte_t;

  always_comb begin
    case (item)
      HEAD1:   byte_c_select = 2'd2;
      HEAD3:   byte_c_select = 2'd3;
      CAND1:   byte_c_select = 2'd1;
      default: byte_c_select = 2'd0;
    endcase
  end

  // CRC-8, polynomial 0x07, one bit at a time, MSB first
  assign crc_next = {crc[6:0], 1'b0} ^ ((crc[7] ^ shift[7]) ? 8'h07 : 8'h00);

  // ------------------------------------------------------------------------
  // Frame sequence
  // ------------------------------------------------------------------------

  // The head event stays in the queue, and its fields are used from there,
  // until its last word read is granted. An empty event reads nothing and
  // leaves with its last header byte.
  assign event_pop = (state == FRAME && bit_count == 3'd7 && item == HEAD3 && event_empty) ||
                     (state == FRAME && read_grant && read_word == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      item         <= HEAD1;
      shift        <= '0;
      bit_count    <= '0;
      crc          <= '0;
      block        <= '0;
      remaining    <= '0;
      byte_index   <= '0;
      parity_error <= 1'b0;
      fetch_loaded <= '0;
      read_request <= 1'b0;
      read_word    <= '0;
      ro_d_q       <= 1'b0;
      ro_busy_q    <= 1'b1;
      busy_seen    <= 1'b0;
      seu_seen     <= 1'b0;
    end else begin
      ro_busy_q  <= busy;
      // BUSY_SEEN (release 1.2): ro_busy since the previous header load; the
      // load cycle's own ro_busy counts for the next event
      busy_seen  <= ro_busy_q | (busy_seen && state != START);
      // SEU_SEEN (release 2.1): seu_flag since the previous header load,
      // counted as BUSY_SEEN is
      seu_seen   <= seu_flag | (seu_seen && state != START);
      byte_index <= lowest;

      case (state)
        // Wait for a complete event
        IDLE: begin
          ro_d_q <= 1'b0;
          if (event_ready) begin
            parity_error <= 1'b0;
            fetch_loaded <= '0;
            if (event_empty) begin
              state <= START;
            end else begin
              state        <= FETCH;
              read_request <= 1'b1;
              read_word    <= 2'd0;
            end
          end
        end

        // Parity check of the three words. The centre word is read last, so
        // that its BCID is in the latch for the header.
        FETCH: begin
          if (read_grant) begin
            if (read_word == 2'd1)
              read_request <= 1'b0;
            read_word <= (read_word == 2'd0) ? 2'd2 : 2'd1;
          end
          if (read_loaded) begin
            fetch_loaded <= fetch_loaded + 2'd1;
            if ((parity_d ^ parity_t ^ parity_c) != 8'd0)
              parity_error <= 1'b1;
          end
          if (fetch_loaded == 2'd3)
            state <= START;
        end

        // Start bit, then header byte 0
        START: begin
          ro_d_q    <= 1'b1;
          shift     <= {2'd0, seu_seen, busy_seen, event_overflow, event_l1id_invalid,
                        parity_error, event_empty};
          bit_count <= '0;
          crc       <= '0;
          block     <= '0;
          item      <= HEAD1;
          state     <= FRAME;
        end

        FRAME: begin
          ro_d_q <= shift[7];
          if (item != DONE)
            crc <= crc_next;
          if (read_grant)
            read_request <= 1'b0;

          if (bit_count != 3'd7) begin
            shift     <= {shift[6:0], 1'b0};
            bit_count <= bit_count + 3'd1;
          end else begin
            bit_count <= '0;
            case (item)
              HEAD1: begin
                shift <= {event_l1id[11:8], event_empty ? 4'd0 : byte_c[3:0]};
                item  <= HEAD2;
              end
              HEAD2: begin
                shift <= event_l1id[7:0];
                item  <= HEAD3;
              end
              HEAD3: begin
                shift <= event_empty ? 8'd0 : byte_c;
                if (event_empty) begin
                  item <= CRC;
                end else begin
                  item         <= MASK_HIGH;
                  read_request <= 1'b1;
                  read_word    <= 2'd0;
                end
              end
              MASK_HIGH: begin
                shift     <= mask[15:8];
                remaining <= mask;
                item      <= MASK_LOW;
              end
              MASK_LOW: begin
                shift <= remaining[7:0];
                item  <= (remaining != 16'd0) ? DATA : CAND0;
              end
              DATA: begin
                shift     <= data_byte;
                remaining <= remaining & (remaining - 16'd1);
                item      <= ((remaining & (remaining - 16'd1)) != 16'd0) ? DATA : CAND0;
              end
              CAND0: begin
                shift <= byte_c;
                item  <= CAND1;
              end
              CAND1: begin
                shift <= byte_c;
                if (block == 2'd2) begin
                  item <= CRC;
                end else begin
                  item         <= MASK_HIGH;
                  block        <= block + 2'd1;
                  read_request <= 1'b1;
                  read_word    <= block + 2'd1;
                end
              end
              CRC: begin
                shift <= crc_next;
                item  <= DONE;
              end
              default: begin
                state <= GAP;
              end
            endcase
          end
        end

        // First idle bit, IDLE sends the second
        default: begin
          ro_d_q <= 1'b0;
          state  <= IDLE;
        end
      endcase
    end
  end

  assign ro_d    = ro_d_q;
  assign ro_busy = ro_busy_q;

endmodule
