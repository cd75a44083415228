// Asynchronous FIFO that carries ORx words from clk_orx into clk_dsp, one sample a cycle.
module dpd_orx_fifo (
  input  logic        clk_orx,
  input  logic        rst_orx_n,
  input  logic        test_enable,
  input  logic [95:0] orx_data,
  input  logic        orx_valid,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  output logic [31:0] sample_out,
  output logic        sample_valid,
  output logic        run,
  output logic        restart
);

  typedef enum logic [1:0] {
    READ_CLEAR,
    READ_ENABLE,
    READ_FILL,
    READ_RUN
  } read_state_t;

  read_state_t  read_state_q;
  logic         read_enable_q;
  logic [3:0]   read_bin_q;
  logic [3:0]   read_gray_q;
  logic [3:0]   read_bin_next;
  logic [1:0]   phase_q;
  logic [63:0]  upper_q;
  logic [95:0]  read_word;
  logic [3:0]   write_gray_dsp;
  logic         write_ack_dsp;
  logic         write_cleared_dsp;
  logic         write_cleared_prev_q;
  logic         empty;
  logic         half_full;
  logic         writer_lost;
  logic         read_fault;
  logic         deliver;
  logic         deliver_q;

  logic [95:0]      input_data_q;
  logic             input_valid_q;
  logic [7:0][95:0] word_q;
  logic [3:0]       write_bin_q;
  logic [3:0]       write_gray_q;
  logic [3:0]       write_bin_next;
  logic             write_ack_q;
  logic             write_cleared_q;
  logic             read_enable_orx;
  logic [3:0]       read_gray_orx;
  logic             full;

  // WRITE SIDE (CLK_ORX)
  always_ff @(posedge clk_orx) begin
    input_data_q <= orx_data;
  end

  always_ff @(posedge clk_orx) begin
    if (!rst_orx_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= orx_valid;
    end
  end

  dpd_sync #(.WIDTH(1), .STAGES(2)) u_read_enable_sync (
    .clk   (clk_orx),
    .rst_n (rst_orx_n),
    .d     (read_enable_q),
    .q     (read_enable_orx)
  );

  dpd_sync #(.WIDTH(4), .STAGES(2)) u_read_pointer_sync (
    .clk   (clk_orx),
    .rst_n (rst_orx_n),
    .d     (read_gray_q),
    .q     (read_gray_orx)
  );

  assign full           = write_gray_q == {~read_gray_orx[3:2], read_gray_orx[1:0]};
  assign write_bin_next = write_bin_q + 4'd1;

  // Writer states: cleared (pointer at zero, waiting for the reader), active
  // (ack high, accepting words) and stopped (both low, after a reset or an
  // overflow). Only a low read enable leads back to cleared, so the reader
  // always sees a complete handshake before words are accepted again.
  always_ff @(posedge clk_orx) begin
    if (!rst_orx_n) begin
      write_ack_q     <= 1'b0;
      write_cleared_q <= 1'b0;
      write_bin_q     <= '0;
      write_gray_q    <= '0;
    end else if (!read_enable_orx) begin
      write_ack_q     <= 1'b0;
      write_cleared_q <= 1'b1;
      write_bin_q     <= '0;
      write_gray_q    <= '0;
    end else if (write_cleared_q) begin
      write_ack_q     <= 1'b1;
      write_cleared_q <= 1'b0;
    end else if (write_ack_q && input_valid_q) begin
      if (full) begin
        write_ack_q <= 1'b0;
      end else begin
        write_bin_q  <= write_bin_next;
        write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  // WORD STORE
  logic word_write;

  assign word_write = write_ack_q && input_valid_q && !full;

  for (genvar w = 0; w < 8; w++) begin : u_word
    logic word_clk;

    dpd_clock_gate u_cg (
      .clk         (clk_orx),
      .enable      (word_write && (write_bin_q[2:0] == 3'(w))),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q[w] <= input_data_q;
    end
  end

  // READ SIDE (CLK_DSP)
  dpd_sync #(.WIDTH(4), .STAGES(3)) u_write_pointer_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (write_gray_q),
    .q     (write_gray_dsp)
  );

  dpd_sync #(.WIDTH(2), .STAGES(3)) u_write_state_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     ({write_ack_q, write_cleared_q}),
    .q     ({write_ack_dsp, write_cleared_dsp})
  );

  assign read_word     = word_q[read_bin_q[2:0]];
  assign read_bin_next = read_bin_q + 4'd1;
  assign empty         = write_gray_dsp == read_gray_q;

  // The read pointer is zero while filling, so four words are present as
  // soon as bit 2 or 3 of the binary write pointer is set.
  assign half_full = write_gray_dsp[3] | write_gray_dsp[2];

  // Cleared and ack can reach this side one cycle apart, so the writer is
  // taken as lost only after two cycles with both low.
  assign writer_lost = !write_ack_dsp && !write_cleared_dsp && !write_cleared_prev_q;

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      write_cleared_prev_q <= 1'b0;
    end else begin
      write_cleared_prev_q <= write_cleared_dsp;
    end
  end

  assign read_fault = (read_state_q == READ_ENABLE && writer_lost)
                   || ((read_state_q == READ_FILL || read_state_q == READ_RUN) && !write_ack_dsp)
                   || (read_state_q == READ_RUN && phase_q == 2'd0 && empty);
  assign deliver    = read_state_q == READ_RUN && !read_fault;

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      read_state_q  <= READ_CLEAR;
      read_enable_q <= 1'b0;
      read_bin_q    <= '0;
      read_gray_q   <= '0;
      phase_q       <= '0;
      restart       <= 1'b0;
    end else begin
      restart <= read_fault;
      if (read_fault) begin
        read_state_q  <= READ_CLEAR;
        read_enable_q <= 1'b0;
      end else begin
        case (read_state_q)
          READ_CLEAR: begin
            read_bin_q  <= '0;
            read_gray_q <= '0;
            phase_q     <= '0;
            if (write_cleared_dsp && !write_ack_dsp) begin
              read_state_q  <= READ_ENABLE;
              read_enable_q <= 1'b1;
            end
          end

          READ_ENABLE: begin
            if (write_ack_dsp) begin
              read_state_q <= READ_FILL;
            end
          end

          READ_FILL: begin
            if (half_full) begin
              read_state_q <= READ_RUN;
            end
          end

          default: begin
            if (phase_q == 2'd0) begin
              read_bin_q  <= read_bin_next;
              read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
            end
            phase_q <= (phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1;
          end
        endcase
      end
    end
  end

  // UNPACK
  always_ff @(posedge clk_dsp) begin
    if (deliver && phase_q == 2'd0) begin
      upper_q <= read_word[95:32];
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n || !deliver) begin
      sample_out <= '0;
      deliver_q  <= 1'b0;
    end else begin
      deliver_q <= 1'b1;
      case (phase_q)
        2'd0:    sample_out <= read_word[31:0];
        2'd1:    sample_out <= upper_q[31:0];
        default: sample_out <= upper_q[63:32];
      endcase
    end
  end

  assign sample_valid = deliver_q;
  assign run          = deliver_q;

endmodule
