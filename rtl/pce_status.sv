// Point status array
module pce_status #(
  parameter int POINTS = 512
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            write_enable,
  input  logic [8:0]      write_point,
  input  logic [3:0]      write_status,
  input  logic [8:0]      parent_point,
  output logic            parent_sf_server,
  input  logic [4:0][8:0] member_point,
  output logic [4:0][2:0] member_status
);

  localparam int GROUPS = (POINTS + 7) / 8;

  // Status of every point id as {sf_server, sf, sd, wtr}, zero from POINTS up
  logic [3:0] point_status [512];

  // Store the statuses, one clock gate for each group of eight points
  for (genvar group = 0; group < 64; group++) begin : g_group
    if (group < GROUPS) begin : g_used
      logic group_write;
      logic group_clk;

      // Open the gate in reset too, so the flops clear on a clock edge even
      // when the reset was low from the start and never had a falling edge.
      assign group_write = (write_enable && write_point[8:3] == 6'(group)) || !rst_n;

      pce_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (group_write),
        .test_mode (test_mode),
        .gated_clk (group_clk)
      );

      for (genvar index = 0; index < 8; index++) begin : g_point
        if (group * 8 + index < POINTS) begin : g_flops
          logic [3:0] value;

          always_ff @(posedge group_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= '0;
            end else if (group_write && write_point[2:0] == 3'(index)) begin
              value <= write_status;
            end
          end

          assign point_status[group * 8 + index] = value;
        end else begin : g_absent
          assign point_status[group * 8 + index] = '0;
        end
      end
    end else begin : g_absent
      for (genvar index = 0; index < 8; index++) begin : g_point
        assign point_status[group * 8 + index] = '0;
      end
    end
  end

  // Pick the parent's group of eight
  logic [7:0] parent_row;
  logic [2:0] parent_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_row   <= '0;
      parent_index <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        parent_row[index] <= point_status[{parent_point[8:3], index[2:0]}][3];
      end
      parent_index <= parent_point[2:0];
    end
  end

  // Pick the parent within its group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parent_sf_server <= 1'b0;
    end else begin
      parent_sf_server <= parent_row[parent_index];
    end
  end

  // Look up the members in the same way
  for (genvar lookup = 0; lookup < 5; lookup++) begin : g_member
    logic [7:0][2:0] member_row;
    logic [2:0]      member_index;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        member_row   <= '0;
        member_index <= '0;
      end else begin
        for (int index = 0; index < 8; index++) begin
          member_row[index] <= point_status[{member_point[lookup][8:3], index[2:0]}][2:0];
        end
        member_index <= member_point[lookup][2:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        member_status[lookup] <= '0;
      end else begin
        member_status[lookup] <= member_row[member_index];
      end
    end
  end

endmodule
