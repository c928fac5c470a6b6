// AXI4-Lite register port

module pce_axi (
  input  logic        axi_clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        axi_request,
  output logic        axi_write,
  output logic [11:0] axi_addr,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_ack,
  input  logic        axi_error,
  input  logic [31:0] axi_rdata,
  input  logic        core_down
);

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        read_address_accept;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;

  logic        handover_idle;
  logic        write_go;
  logic        read_go;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        write_response_push;
  logic        read_response_push;

  logic        write_response_spare_valid;
  logic        write_response_spare_error;
  logic        write_response_error;
  logic        write_response_load;
  logic        read_response_spare_valid;
  logic        read_response_spare_error;
  logic [31:0] read_response_spare_data;
  logic        read_response_error;
  logic        read_response_load;

  // Finish a handed-over transfer
  // An acknowledge seen together with core_down still wins, because the core
  // performed the access before its reset.
  assign finish       = axi_request & (axi_ack | core_down);
  assign finish_error = ~axi_ack | axi_error;
  assign finish_data  = axi_ack ? axi_rdata : 32'd0;

  assign write_response_push = finish & axi_write;
  assign read_response_push  = finish & ~axi_write;

  // Capture address and data
  assign write_address_accept = s_axi_awvalid & s_axi_awready;
  assign write_data_accept    = s_axi_wvalid & s_axi_wready;
  assign read_address_accept  = s_axi_arvalid & s_axi_arready;

  assign write_address_held_next = (write_address_held | write_address_accept) & ~write_response_push;
  assign write_data_held_next    = (write_data_held | write_data_accept) & ~write_response_push;
  assign read_address_held_next  = (read_address_held | read_address_accept) & ~read_response_push;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      read_address_held  <= 1'b0;
      write_address      <= '0;
      axi_wdata          <= '0;
      axi_wstrb          <= '0;
      read_address       <= '0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
      s_axi_arready      <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      read_address_held  <= read_address_held_next;
      if (write_address_accept) begin
        write_address <= s_axi_awaddr;
      end
      if (write_data_accept) begin
        axi_wdata <= s_axi_wdata;
        axi_wstrb <= s_axi_wstrb;
      end
      if (read_address_accept) begin
        read_address <= s_axi_araddr;
      end
      s_axi_awready <= ~core_down & ~write_address_held_next;
      s_axi_wready  <= ~core_down & ~write_data_held_next;
      s_axi_arready <= ~core_down & ~read_address_held_next;
    end
  end

  // Hand one transfer to the core, writes first
  assign handover_idle = ~axi_request & ~axi_ack & ~core_down;
  assign write_go      = handover_idle & write_address_held & write_data_held & ~write_response_spare_valid;
  assign read_go       = handover_idle & read_address_held & ~read_response_spare_valid & ~write_go;

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_request <= 1'b0;
      axi_write   <= 1'b0;
      axi_addr    <= '0;
    end else if (write_go || read_go) begin
      axi_request <= 1'b1;
      axi_write   <= write_go;
      axi_addr    <= write_go ? write_address : read_address;
    end else if (finish) begin
      axi_request <= 1'b0;
    end
  end

  // Queue write responses
  assign write_response_load = s_axi_bready | ~s_axi_bvalid;
  assign s_axi_bresp         = {write_response_error, 1'b0};

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid               <= 1'b0;
      write_response_error       <= 1'b0;
      write_response_spare_valid <= 1'b0;
      write_response_spare_error <= 1'b0;
    end else begin
      if (write_response_load) begin
        s_axi_bvalid <= write_response_spare_valid | write_response_push;
        if (write_response_spare_valid) begin
          write_response_error <= write_response_spare_error;
        end else if (write_response_push) begin
          write_response_error <= finish_error;
        end
      end

      if (write_response_push && (write_response_spare_valid || !write_response_load)) begin
        write_response_spare_valid <= 1'b1;
        write_response_spare_error <= finish_error;
      end else if (write_response_load) begin
        write_response_spare_valid <= 1'b0;
      end
    end
  end

  // Queue read responses
  assign read_response_load = s_axi_rready | ~s_axi_rvalid;
  assign s_axi_rresp        = {read_response_error, 1'b0};

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid              <= 1'b0;
      s_axi_rdata               <= '0;
      read_response_error       <= 1'b0;
      read_response_spare_valid <= 1'b0;
      read_response_spare_error <= 1'b0;
      read_response_spare_data  <= '0;
    end else begin
      if (read_response_load) begin
        s_axi_rvalid <= read_response_spare_valid | read_response_push;
        if (read_response_spare_valid) begin
          s_axi_rdata         <= read_response_spare_data;
          read_response_error <= read_response_spare_error;
        end else if (read_response_push) begin
          s_axi_rdata         <= finish_data;
          read_response_error <= finish_error;
        end
      end

      if (read_response_push && (read_response_spare_valid || !read_response_load)) begin
        read_response_spare_valid <= 1'b1;
        read_response_spare_error <= finish_error;
        read_response_spare_data  <= finish_data;
      end else if (read_response_load) begin
        read_response_spare_valid <= 1'b0;
      end
    end
  end

endmodule
