diff -ruN a/rtl/vru_config_regs.sv b/rtl/vru_config_regs.sv
--- a/rtl/vru_config_regs.sv
+++ b/rtl/vru_config_regs.sv
@@ -16,7 +16,8 @@
   input  logic                      link_event,
   input  logic                      p2_event,
 
-  output logic [BIN_CFG_W-1:0]      bin_cfg
+  output logic [BIN_CFG_W-1:0]      bin_cfg,
+  output logic [NUM_SLICES-1:0]     slice_mask
 );
 
   localparam logic [15:0] BLOCK_MARK = 16'h5652;
@@ -28,6 +29,8 @@
   logic [31:0]                      scratch;
 
   logic                             size_ok;
+  logic                             known;
+  logic                             mask_refused;
   logic                             taken;
   logic [3:0]                       strobe;
   logic                             link_count;
@@ -35,7 +38,8 @@
 
   // byte strobes from size and offset
   assign size_ok = (size == 3'd1) || (size == 3'd2 && !offset[0]) || (size == 3'd4 && offset == 2'd0);
-  assign taken = write && size_ok && (addr <= REG_SCRATCH);
+  assign known = (addr <= REG_SCRATCH) || (addr == REG_SLICE_MASK);
+  assign taken = write && size_ok && known && !mask_refused;
 
   always_comb begin
     case (size)
@@ -55,7 +59,10 @@
 
   assign merged = merge(read_data, data, strobe);
 
-  assign link_count = link_event || (write && !taken) || (read && addr > REG_BLOCK_ID);
+  // a write that would leave no built slice in the mask is refused, since no bin could then be dealt
+  assign mask_refused = (addr == REG_SLICE_MASK) && (merged[NUM_SLICES-1:0] == '0);
+
+  assign link_count = link_event || (write && !taken) || (read && addr > REG_SLICE_MASK);
 
   // registers
   always_ff @(posedge clk) begin
@@ -76,6 +83,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slice_mask <= '1;
+    end else if (taken && addr == REG_SLICE_MASK) begin
+      slice_mask <= merged[NUM_SLICES-1:0];
+    end
+  end
+
   // counters saturate, and a write wins over an event at the same edge
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -105,6 +120,7 @@
       REG_P2_ERRORS: read_data = {16'h0, p2_errors};
       REG_SCRATCH: read_data = scratch;
       REG_BLOCK_ID: read_data = {BLOCK_MARK, 12'h0, 4'(NUM_SLICES)};
+      REG_SLICE_MASK: read_data = 32'(slice_mask);
       default: read_data = '0;
     endcase
   end
diff -ruN a/rtl/vru_dealer.sv b/rtl/vru_dealer.sv
--- a/rtl/vru_dealer.sv
+++ b/rtl/vru_dealer.sv
@@ -9,6 +9,7 @@
   input  logic [NUM_SLICES-1:0]                       open_valid,
   input  logic [NUM_SLICES-1:0]                       slot_freed,
   input  logic [NUM_SLICES-1:0]                       slot_freed_slot,
+  input  logic [NUM_SLICES-1:0]                       slice_mask,
 
   input  logic                                        deal,
   output logic                                        found,
@@ -29,7 +30,7 @@
   // a slice with no credit is passed over, so that a new bin does not wait behind a full FIFO
   always_comb begin
     for (int s = 0; s < NUM_SLICES; s++) begin
-      eligible[s] = slice_ready[s] && !(&busy[s]) && !open_valid[s] && credit_ok[s];
+      eligible[s] = slice_ready[s] && slice_mask[s] && !(&busy[s]) && !open_valid[s] && credit_ok[s];
       ahead[s] = eligible[s] && (s >= int'(pointer));
       free_slot[s] = busy[s][0];
     end
diff -ruN a/rtl/vru_pkg.sv b/rtl/vru_pkg.sv
--- a/rtl/vru_pkg.sv
+++ b/rtl/vru_pkg.sv
@@ -66,6 +66,7 @@
   parameter logic [3:0] REG_P2_ERRORS = 4'h3;
   parameter logic [3:0] REG_SCRATCH = 4'h4;
   parameter logic [3:0] REG_BLOCK_ID = 4'h5;
+  parameter logic [3:0] REG_SLICE_MASK = 4'h6;
 
   // depth functions
   parameter logic [2:0] DEPTH_NEVER = 3'd0;
diff -ruN a/rtl/vru_spine.sv b/rtl/vru_spine.sv
--- a/rtl/vru_spine.sv
+++ b/rtl/vru_spine.sv
@@ -89,6 +89,7 @@
   logic [31:0]                                  cfg_data;
   logic                                         link_error;
   logic [31:0]                                  read_data;
+  logic [NUM_SLICES-1:0]                        slice_mask;
   logic [BIN_CFG_W-1:0]                         bin_cfg;
 
   logic [BCAST_W-1:0]                           east_bcast;
@@ -152,6 +153,7 @@
     .open_valid(open_valid),
     .slot_freed(slot_freed),
     .slot_freed_slot(slot_freed_slot),
+    .slice_mask(slice_mask),
     .deal(deal),
     .found(deal_found),
     .select(deal_select),
@@ -183,7 +185,8 @@
     .read_data(read_data),
     .link_event(link_error),
     .p2_event(west_p2_error),
-    .bin_cfg(bin_cfg)
+    .bin_cfg(bin_cfg),
+    .slice_mask(slice_mask)
   );
 
   // slice status back to the west end
