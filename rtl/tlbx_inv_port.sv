// ============================================================================
// tlbx_inv_port.sv  Shootdown arbiter and completion router
// ============================================================================

module tlbx_inv_port
  import tlbx_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic       [STAMP_BITS-1:0]        now,
  input  logic                               shootdowns_open,

  // Generator side
  input  logic       [NUM_GENERATORS-1:0]    inv_valid,
  input  shootdown_t [NUM_GENERATORS-1:0]    inv_data,
  output logic       [NUM_GENERATORS-1:0]    inv_ready,
  output logic       [NUM_GENERATORS-1:0]    start_valid,
  output logic       [STAMP_BITS-1:0]        start_stamp,
  output logic       [NUM_GENERATORS-1:0]    done_valid,
  output logic       [STAMP_BITS-1:0]        done_stamp,

  // MMU invalidation port
  output logic                               mmu_inv_valid,
  input  logic                               mmu_inv_ready,
  output logic       [INV_BITS-1:0]          mmu_inv_data,
  input  logic                               mmu_inv_done_valid,
  output logic                               mmu_inv_done_ready,
  input  logic       [1:0]                   mmu_inv_done_id,

  output logic                               ev_stray
);

  // ---- Request choice -----------------------------------------------------

  logic [1:0]                last_grant;
  logic [1:0]                grant;
  logic                      grant_valid;
  logic                      load;

  always_comb begin
    grant       = last_grant;
    grant_valid = 1'b0;
    for (int i = NUM_GENERATORS; i >= 1; i--) begin
      if (inv_valid[2'(last_grant + 2'(i))]) begin
        grant       = 2'(last_grant + 2'(i));
        grant_valid = 1'b1;
      end
    end
  end

  assign load = grant_valid && shootdowns_open && !mmu_inv_valid;

  always_comb begin
    inv_ready = '0;
    inv_ready[grant] = load;
  end

  // ---- Request port -------------------------------------------------------

  logic                 inv_taken;
  shootdown_t           port_data;
  shootdown_t           chosen;
  logic [ASID_BITS-1:0] port_asid;
  logic [35:2]          port_vpn;

  assign inv_taken = mmu_inv_valid && mmu_inv_ready;
  assign chosen    = inv_data[grant];

  // A generator's pages have their low bits equal to its number, which is
  // also the shootdown id, so last_grant supplies both.
  assign port_data.zero = '0;
  assign port_data.asid = port_asid;
  assign port_data.vpn  = {port_vpn, last_grant};
  assign port_data.id   = last_grant;

  assign mmu_inv_data = port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      mmu_inv_valid <= 1'b0;
      last_grant    <= '0;
    end else begin
      mmu_inv_valid <= load || (mmu_inv_valid && !mmu_inv_ready);
      if (load) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_asid <= chosen.asid;
      port_vpn  <= chosen.vpn[35:2];
    end
  end

  // Start stamp taken at the handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= '0;
    end else begin
      for (int g = 0; g < NUM_GENERATORS; g++) begin
        start_valid[g] <= inv_taken && (port_data.id == 2'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_taken) begin
      start_stamp <= now;
    end
  end

  // ---- Completion port ----------------------------------------------------

  logic                      done_pin_valid;
  logic [1:0]                done_pin_id;
  logic [STAMP_BITS-1:0]     done_pin_stamp;
  logic                      done_open;
  logic                      done_arrived;
  logic                      done_known;
  logic [NUM_GENERATORS-1:0] outstanding;

  always_ff @(posedge clk) begin
    done_pin_valid <= mmu_inv_done_valid;
    done_pin_id    <= mmu_inv_done_id;
    done_pin_stamp <= now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mmu_inv_done_ready <= 1'b0;
      done_open          <= 1'b0;
    end else begin
      mmu_inv_done_ready <= 1'b1;
      done_open          <= mmu_inv_done_ready;
    end
  end

  assign done_arrived = done_pin_valid && done_open;
  assign done_known   = outstanding[done_pin_id];

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      done_valid  <= '0;
      ev_stray    <= 1'b0;
    end else begin
      for (int g = 0; g < NUM_GENERATORS; g++) begin
        if (inv_taken && (port_data.id == 2'(g))) begin
          outstanding[g] <= 1'b1;
        end else if (done_arrived && (done_pin_id == 2'(g))) begin
          outstanding[g] <= 1'b0;
        end
        done_valid[g] <= done_arrived && done_known && (done_pin_id == 2'(g));
      end
      ev_stray <= done_arrived && !done_known;
    end
  end

  always_ff @(posedge clk) begin
    if (done_arrived) begin
      done_stamp <= done_pin_stamp;
    end
  end

endmodule
