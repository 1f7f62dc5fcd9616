Release 1.6: no register takes a signal that a reset it does not share changes between clock edges.
Applied by make after eco/sram_idle.patch and eco/read_skip.patch, to the same copy of the RTL and testbench.
The APB slave, the core's response registers and the cosine table's request path change. The partition
and the testbench do not.

--- a/rtl/bp_apb_slave.sv
+++ b/rtl/bp_apb_slave.sv
@@ -2,9 +2,10 @@
 
 module bp_apb_slave (
   input  logic        apb_pclk,
-  input  logic        apb_rst_n,
-  // The core reset is also read as data to answer accesses made during it.
+  // Each reset is also read as data, through registers: the APB reset by the
+  // state and ready, and the core reset to answer accesses made during it.
   /* verilator lint_off SYNCASYNCNET */
+  input  logic        apb_rst_n,
   input  logic        core_rst_apb_n,
   /* verilator lint_on SYNCASYNCNET */
 
@@ -35,26 +36,49 @@
   typedef enum logic [1:0] {
     SLAVE_RESET,
     SLAVE_IDLE,
+    SLAVE_LAUNCH,
     SLAVE_WAIT
   } slave_state_t;
 
   slave_state_t state;
+  logic ready;
   logic acknowledge_seen;
-  logic launch;
-
-  // Synchronise acknowledge
-  // The acknowledge synchroniser is cleared by the core reset only, so that an
-  // APB reset cannot hide an acknowledge that is still high in the core.
+  logic apb_live;
+  logic core_live;
+  logic request_held;
+  logic accept;
+
+  // Registers of two reset groups
+  // The request and holding registers are cleared by the core reset alone, and
+  // the slave's state and response by the APB reset alone. No register takes a
+  // signal that a reset it does not share changes between clock edges: each
+  // group reads the other, and each reset, only through registers that change
+  // at clock edges. These are the acknowledge synchroniser, which has no reset,
+  // and apb_live, core_live and request_held, which take apb_rst_n,
+  // core_rst_apb_n and request one cycle late. The state and ready, which the
+  // request and holding registers read, take the APB reset from apb_live. The
+  // three have a single stage, so that a reset acts one cycle after its edge,
+  // and each has a whole apb_pclk cycle to settle.
   bp_sync u_acknowledge_sync (
     .clk   (apb_pclk),
-    .rst_n (core_rst_apb_n),
+    .rst_n (1'b1),
     .d     (acknowledge),
     .q     (acknowledge_seen)
   );
 
-  // Start a handshake only after the previous one has returned to zero
-  assign launch = (state == SLAVE_IDLE) && apb_psel && !apb_pready && core_rst_apb_n
-                  && !request && !acknowledge_seen;
+  always_ff @(posedge apb_pclk) begin
+    apb_live <= apb_rst_n;
+    core_live <= core_rst_apb_n;
+    request_held <= request;
+  end
+
+  // Take an access only after the previous handshake has returned to zero
+  // The holding registers take it at the end of its setup phase, and the
+  // request rises one cycle later, only if apb_live shows that no APB reset
+  // came before that setup phase ended. An access that starts right after a
+  // short APB reset is then made once, after the slave has left its reset.
+  assign accept = (state == SLAVE_IDLE) && apb_psel && !ready && core_live
+                  && !request_held && !acknowledge_seen;
 
   // Request register
   // The APB reset must not clear the request, because the core may already have
@@ -64,7 +88,7 @@
       request <= 1'b0;
     end else if (acknowledge_seen) begin
       request <= 1'b0;
-    end else if (launch) begin
+    end else if (state == SLAVE_LAUNCH && apb_live) begin
       request <= 1'b1;
     end
   end
@@ -75,47 +99,39 @@
       request_address <= '0;
       request_write <= 1'b0;
       request_data <= '0;
-    end else if (launch) begin
+    end else if (accept) begin
       request_address <= apb_paddr[11:2];
       request_write <= apb_pwrite;
       request_data <= apb_pwdata;
     end
   end
 
-  // Slave state and response
-  // Stay in SLAVE_RESET while the APB reset is asserted and for one cycle after
-  // it. The request register is outside this reset, so a launch in that time
-  // would reach the core and then be made a second time.
-  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
-    if (!apb_rst_n) begin
+  // Slave state
+  // Stay in SLAVE_RESET while apb_live is low and for one cycle after it. The
+  // request register is outside the APB reset, so a launch in that time would
+  // reach the core and then be made a second time.
+  always_ff @(posedge apb_pclk) begin
+    if (!apb_live) begin
       state <= SLAVE_RESET;
-      apb_pready <= 1'b0;
-      apb_pslverr <= 1'b0;
-      apb_prdata <= '0;
+      ready <= 1'b0;
     end else begin
-      apb_pready <= 1'b0;
-      apb_pslverr <= 1'b0;
-      apb_prdata <= '0;
+      ready <= 1'b0;
       case (state)
         SLAVE_IDLE: begin
-          if (launch) begin
-            state <= SLAVE_WAIT;
-          end else if (apb_psel && !apb_pready && !core_rst_apb_n) begin
-            apb_pready <= 1'b1;
-            apb_pslverr <= 1'b1;
+          if (accept) begin
+            state <= SLAVE_LAUNCH;
+          end else if (apb_psel && !ready && !core_live) begin
+            ready <= 1'b1;
           end
         end
+        SLAVE_LAUNCH: begin
+          state <= SLAVE_WAIT;
+        end
         SLAVE_WAIT: begin
-          if (acknowledge_seen) begin
+          if (acknowledge_seen || !core_live) begin
+            // an acknowledge, or a core reset that took the request
             state <= SLAVE_IDLE;
-            apb_pready <= 1'b1;
-            apb_pslverr <= response_error;
-            apb_prdata <= response_data;
-          end else if (!request) begin
-            // core reset took the request
-            state <= SLAVE_IDLE;
-            apb_pready <= 1'b1;
-            apb_pslverr <= 1'b1;
+            ready <= 1'b1;
           end
         end
         default: begin
@@ -125,4 +141,27 @@
     end
   end
 
+  // Response
+  // pready is ready held low by the APB reset from its assertion, so that no
+  // access sees the completion of one that the reset abandoned.
+  assign apb_pready = ready && apb_rst_n;
+
+  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      apb_pslverr <= 1'b0;
+      apb_prdata <= '0;
+    end else begin
+      apb_pslverr <= 1'b0;
+      apb_prdata <= '0;
+      if (state == SLAVE_IDLE && apb_psel && !ready && !core_live) begin
+        apb_pslverr <= 1'b1;
+      end else if (state == SLAVE_WAIT && acknowledge_seen) begin
+        apb_pslverr <= response_error;
+        apb_prdata <= response_data;
+      end else if (state == SLAVE_WAIT && !core_live) begin
+        apb_pslverr <= 1'b1;
+      end
+    end
+  end
+
 endmodule
--- a/rtl/bp_core_regs.sv
+++ b/rtl/bp_core_regs.sv
@@ -104,12 +104,10 @@
   assign write_done = access && request_write && !access_error;
   assign start_done = write_done && request_address == ADDRESS_CTRL && request_data[0];
 
-  // Handshake and response
+  // Handshake
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       acknowledge <= 1'b0;
-      response_data <= '0;
-      response_error <= 1'b0;
       cos_req <= 1'b0;
     end else begin
       if (acknowledge && !request_seen) begin
@@ -118,16 +116,12 @@
       if (cos_req && cos_ack) begin
         cos_req <= 1'b0;
         acknowledge <= 1'b1;
-        response_error <= 1'b0;
-        response_data <= request_write ? '0 : cos_rdata;
       end
       if (access) begin
         if (select_cos && !status_busy) begin
           cos_req <= 1'b1;
         end else begin
           acknowledge <= 1'b1;
-          response_error <= access_error;
-          response_data <= (request_write || access_error) ? '0 : read_data;
         end
       end
 
@@ -138,6 +132,31 @@
     end
   end
 
+  // Response
+  // The APB slave reads the response behind its synchronised acknowledge, so
+  // the response registers have no reset: a core reset must not change them
+  // between clock edges while the slave may be taking them. They load once for
+  // each request, and response_held keeps them until the request falls, so that
+  // a core reset cannot load them again while the acknowledge is still on its
+  // way to the slave.
+  logic response_load_cos;
+  logic response_load_access;
+  logic response_held;
+
+  assign response_load_cos = cos_req && cos_ack && !response_held;
+  assign response_load_access = access && !(select_cos && !status_busy) && !response_held;
+
+  always_ff @(posedge clk) begin
+    response_held <= (response_held || response_load_cos || response_load_access) && request_seen;
+    if (response_load_cos) begin
+      response_error <= 1'b0;
+      response_data <= request_write ? '0 : cos_rdata;
+    end else if (response_load_access) begin
+      response_error <= access_error;
+      response_data <= (request_write || access_error) ? '0 : read_data;
+    end
+  end
+
   // Drive the table request from the holding registers
   // These are registers of the APB domain, and they are stable while cos_req is high.
   assign cos_write = request_write;
--- a/rtl/bp_index_gen.sv
+++ b/rtl/bp_index_gen.sv
@@ -63,25 +63,54 @@
   assign negate = slot_k[9] ^ slot_k[8];
 
   // Share the table with the register port
+  // A register access reaches the table through the port registers, which have
+  // no reset and change only at clock edges, so that a core reset cannot change
+  // the table's request between clock edges. They take the access from the
+  // holding registers in the first cycle of cos_req, when cos_req_held is still
+  // low, and the access is issued one cycle later at the earliest. A core reset
+  // can therefore leave port_cos set for one cycle, but only with the whole
+  // access in the port registers. table_ready, which is not scanned, is low in
+  // test mode and for one cycle after it, so that the first clock edge after
+  // test mode cannot pass a scanned port_cos to the table. A register access
+  // in test mode still completes, without effect.
   logic        cos_issue;
   logic        cos_pending;
   logic        cos_armed;
   logic [3:1]  cos_delay;
+  logic        cos_req_held;
+  logic        port_cos;
+  logic        port_write;
+  logic [7:0]  port_addr;
+  logic [31:0] port_data;
+  logic        table_ready;
+  logic        port_issue;
   logic        table_men;
   logic        table_wen;
   logic [7:0]  table_port_addr;
   logic [31:0] table_din;
   logic [31:0] table_dout;
 
-  assign cos_issue = cos_req && cos_armed && !cos_pending && !run_active;
-  assign table_men = (slot_ready && run_active) || cos_issue;
-  assign table_wen = cos_issue && cos_write;
-
-  // Steer APB data into the table only when an access is issued
-  // The address, data and direction come from the APB domain and are stable only
-  // while the synchronised request stands, so nothing else may capture them.
-  assign table_port_addr = cos_issue ? cos_addr : table_addr;
-  assign table_din = cos_issue ? cos_wdata : 32'd0;
+  assign cos_issue = cos_req && cos_req_held && cos_armed && !cos_pending && !run_active;
+
+  always_ff @(posedge clk) begin
+    cos_req_held <= cos_req;
+    port_cos <= cos_issue;
+    if (cos_req && !cos_req_held) begin
+      port_write <= cos_write;
+      port_addr <= cos_addr;
+      port_data <= cos_wdata;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    table_ready <= !test_mode;
+  end
+
+  assign port_issue = port_cos && table_ready;
+  assign table_men = (slot_ready && run_active) || port_issue;
+  assign table_wen = port_issue && port_write;
+  assign table_port_addr = port_issue ? port_addr : table_addr;
+  assign table_din = port_issue ? port_data : 32'd0;
 
   bp_sram_256x32 u_table (
     .clk       (clk),
@@ -99,7 +128,7 @@
       cos_armed <= 1'b0;
       cos_delay <= '0;
     end else begin
-      cos_delay <= {cos_delay[2:1], cos_issue};
+      cos_delay <= {cos_delay[2:1], port_cos};
       if (cos_issue) begin
         cos_pending <= 1'b1;
       end else if (cos_delay[3]) begin
