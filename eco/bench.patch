# =============================================================================
# bench.patch  Release 1.1 testbench runs of the core reset status
# =============================================================================

--- a/tb/blois_mre_tb.sv
+++ b/tb/blois_mre_tb.sv
@@ -40,6 +40,8 @@
   localparam int          MAX_FRAMES      = 4096;
   localparam int          QUEUE_SIZE      = 1 << 16;
   localparam int          TRAFFIC_WORDS   = 8;
+  localparam int          LONG_RESET      = 10;
+  localparam int          POLL_LIMIT      = 100;
 
   // ==========================================================================
   // Run settings
@@ -51,6 +53,7 @@
   int          seed        = 1;
   real         period_ns   = 1.176;
   real         reset_ns    = 80.0;
+  string       power_order = "together";
   real         run_limit   = RUN_LIMIT;
   bit          setup_done  = 1'b0;
 
@@ -155,6 +158,16 @@
   bit           map_full           = 1'b0;
   logic [11:0]  unmapped_addresses [4] = '{12'h020, 12'h024, 12'h200, 12'h3FC};
 
+  // core reset seen
+  bit           irq_last           = 1'b0;
+  int           irq_rises          = 0;
+  bit           irq_quiet          = 1'b0;
+  bit           access_irq         = 1'b0;
+  bit           access_sampled     = 1'b0;
+  bit           end_irq            = 1'b0;
+  bit           select_last        = 1'b0;
+  int           end_number         = 0;
+
   // ==========================================================================
   // Design and bench units
   // ==========================================================================
@@ -369,6 +382,26 @@
     if (events_on && !event_busy && irq && u_sink.frames_ended == frames_checked) irq_unexplained++;
     else                                                                          irq_unexplained = 0;
     if (irq_unexplained > 3) fail("event_false", "irq high with no frame end since STATUS was cleared");
+
+    // interrupts of CORE_RESET_SEEN
+    if (irq && !irq_last) irq_rises++;
+    irq_last = irq;
+    if (irq_quiet && irq) fail("seen_irq", "irq high while rst_n is low");
+  end
+
+  // irq in the access cycle, after the edge that took the read data, and in
+  // the cycle after the edge that took the write
+  always @(negedge pclk) begin
+    if (!apb_psel) access_sampled = 1'b0;
+    if (apb_psel && apb_penable && !access_sampled) begin
+      access_irq     = irq;
+      access_sampled = 1'b1;
+    end
+    if (!apb_psel && select_last) begin
+      end_irq    = irq;
+      end_number = u_apb.started;
+    end
+    select_last = apb_psel;
   end
 
   // ==========================================================================
@@ -848,7 +881,7 @@
     apb_write(ADDR_THR_CARR,  32'h0000_5555);
     apb_expect(ADDR_THR_CARR, 32'h0000_5555, "apb_rw");
     apb_write(ADDR_IRQ_EN,    32'hFFFF_FFFF);
-    apb_expect(ADDR_IRQ_EN,   32'h0000_0003, "apb_rw");
+    apb_expect(ADDR_IRQ_EN,   32'h0000_0013, "apb_rw");
     if (irq) fail("irq_level", "irq high with STATUS clear");
     apb_write(ADDR_IRQ_EN,    32'h0);
 
@@ -1412,11 +1445,420 @@
   endtask
 
   // ==========================================================================
+  // Core reset seen
+  // ==========================================================================
+
+  // presetn released lead_ns ahead of rst_n, or after it when negative
+  task automatic release_in_order(input real lead_ns);
+    if (lead_ns == 0.0) begin
+      reset_release(1'b1, 1'b1);
+    end else if (lead_ns > 0.0) begin
+      reset_release(1'b0, 1'b1);
+      #(lead_ns);
+      reset_release(1'b1, 1'b0);
+    end else begin
+      reset_release(1'b1, 1'b0);
+      #(-lead_ns);
+      reset_release(1'b0, 1'b1);
+    end
+  endtask
+
+  function automatic real order_lead(input string order);
+    case (order)
+      "presetn_first": return 2.0 * PCLK_PERIOD_NS;
+      "rst_n_first":   return -3.0 * period_ns;
+      default:         return 0.0;
+    endcase
+  endfunction
+
+  // CORE_RESET_SEEN after both resets: 1, 0, or -1 where either is allowed
+  function automatic int seen_after_order(input real lead_ns);
+    if (lead_ns >= 2.0 * PCLK_PERIOD_NS) return 1;
+    if (lead_ns < -2.0 * period_ns) return 0;
+    return -1;
+  endfunction
+
+  task automatic seen_clear(input string after);
+    logic [31:0] status;
+    apb_write(ADDR_STATUS, 32'h10);
+    apb_read(ADDR_STATUS, status);
+    if (status[4]) fail("seen_w1c", $sformatf("STATUS reads %08h after W1C of CORE_RESET_SEEN %s", status, after));
+  endtask
+
+  // A write, and irq in the cycle after the edge that takes it. No other
+  // transfer starts before that cycle, so the last one started is the write.
+  task automatic write_irq(input logic [11:0] address, input logic [31:0] data, output bit irq_after);
+    apb_write(address, data);
+    while (end_number != u_apb.started) @(negedge pclk);
+    irq_after = end_irq;
+  endtask
+
+  // the value that the release order allows, then the clear that software
+  // makes once after power-up
+  task automatic seen_power_up(input logic [31:0] status, input real lead_ns, input string after);
+    int want;
+    want = seen_after_order(lead_ns);
+    if (want >= 0 && status[4] != want[0])
+      fail("seen_power_up", $sformatf("STATUS reads %08h after %s, presetn released %0.3f ns ahead of rst_n",
+                                      status, after, lead_ns));
+    seen_clear({"after ", after});
+    if (irq) fail("seen_power_up", $sformatf("irq high after %s", after));
+  endtask
+
+  // A long core reset, with STATUS read throughout and until the level is
+  // gone. irq after the edge that takes each read follows the bit, its enable
+  // and the level read with it, STATUS bits 1:0 being clear.
+  task automatic seen_long_reset(input bit enabled, input string check);
+    logic [31:0] status;
+    realtime     release_at;
+    bit          released;
+    int          polls;
+
+    align_clk();
+    reset_assert(1'b1, 1'b0);
+    irq_quiet  = 1'b1;
+    release_at = $realtime + LONG_RESET * reset_ns;
+    released   = 1'b0;
+    polls      = 0;
+    forever begin
+      if (!released && $realtime > release_at - 5.0 * PCLK_PERIOD_NS) begin
+        if (!status[2] || !status[4]) fail(check, $sformatf("STATUS reads %08h in a long core reset", status));
+        #(release_at - $realtime);
+        reset_release(1'b1, 1'b0);
+        irq_quiet = 1'b0;
+        released  = 1'b1;
+      end
+      apb_read(ADDR_STATUS, status);
+      if (access_irq !== (enabled && status[4] && !status[2]))
+        fail(check, $sformatf("irq %0b in the cycle after STATUS read %08h, IRQ_EN.CORE_RESET_SEEN %0b",
+                              access_irq, status, enabled));
+      if (released && !status[2]) polls++;
+      if (polls == 4) break;
+      if ($realtime > release_at + POLL_LIMIT * PCLK_PERIOD_NS)
+        fail(check, $sformatf("STATUS reads %08h %0d cycles after a long core reset", status, POLL_LIMIT));
+    end
+    if (!status[4]) fail(check, $sformatf("STATUS reads %08h after a long core reset", status));
+  endtask
+
+  // readback of both bits
+  task automatic seen_readback();
+    bit irq_after;
+    events_pause();
+    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
+    apb_expect(ADDR_IRQ_EN, 32'h0000_0013, "seen_readback");
+    apb_write(ADDR_IRQ_EN, 32'h0000_0010);
+    apb_expect(ADDR_IRQ_EN, 32'h0000_0010, "seen_readback");
+    apb_write(ADDR_IRQ_EN, 32'hFFFF_FFEF);
+    apb_expect(ADDR_IRQ_EN, 32'h0000_0003, "seen_readback");
+    apb_write(ADDR_IRQ_EN, 32'h0);
+    seen_clear("before a core reset");
+    apb_expect(ADDR_STATUS, 32'h0, "seen_readback");
+
+    align_clk();
+    reset_pulse(1'b1, 1'b0);
+    wait_pending_clear("a core reset for the readback");
+    apb_expect(ADDR_STATUS, 32'h10, "seen_readback");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFEF);
+    apb_expect(ADDR_STATUS, 32'h10, "seen_readback");
+    write_irq(ADDR_IRQ_EN, 32'h13, irq_after);
+    if (!irq_after) fail("seen_readback", "irq low with CORE_RESET_SEEN set and IRQ_EN 13");
+    write_irq(ADDR_STATUS, 32'h10, irq_after);
+    if (irq_after) fail("seen_readback", "irq high after the W1C of CORE_RESET_SEEN");
+    apb_expect(ADDR_STATUS, 32'h0, "seen_readback");
+    apb_write(ADDR_IRQ_EN, 32'h0);
+    reset_settle("a core reset for the readback");
+  endtask
+
+  // set by core resets of the minimum length between two reads, and kept
+  task automatic seen_sticky(input int points);
+    logic [31:0] status;
+    events_pause();
+    seen_clear("before the first core reset");
+    for (int point = 0; point < points; point++) begin
+      events_pause();
+      apb_read(ADDR_STATUS, status);
+      if (status[4] != (point > 0))
+        fail("seen_sticky", $sformatf("STATUS reads %08h before core reset %0d", status, point));
+      align_clk();
+      #(PCLK_PERIOD_NS * point / points);
+      reset_pulse(1'b1, 1'b0);
+      reset_settle($sformatf("core reset %0d of the minimum length", point));
+      apb_read(ADDR_STATUS, status);
+      if (status[4:2] != 3'b100)
+        fail("seen_sticky", $sformatf("STATUS reads %08h after core reset %0d of the minimum length", status, point));
+      wait_pclk(50);
+    end
+    seen_clear("after the core resets");
+  endtask
+
+  // W1C with no level, then swept across the end of a core reset: the clear
+  // is lost in a cycle in which STATUS.CORE_RESET is set
+  task automatic seen_w1c(input int points);
+    logic [31:0] status;
+    realtime     release_time;
+    realtime     level_end;
+    realtime     offset;
+    realtime     write_end;
+    bit          lost;
+    int          lost_count;
+    int          taken_count;
+
+    events_pause();
+    align_clk();
+    reset_pulse(1'b1, 1'b0);
+    reset_settle("a core reset ahead of the W1C sweep");
+    events_pause();
+    apb_write(ADDR_STATUS, 32'hFFFF_FFEF);
+    apb_read(ADDR_STATUS, status);
+    if (!status[4]) fail("seen_w1c", "W1C of the other STATUS bits clears CORE_RESET_SEEN");
+
+    lost_count  = 0;
+    taken_count = 0;
+    for (int point = 0; point < points; point++) begin
+      seen_clear("ahead of a point of the W1C sweep");
+      offset = (0.29 * point - 3.0) * PCLK_PERIOD_NS;
+      align_clk();
+      reset_assert(1'b1, 1'b0);
+      release_time = $realtime + reset_ns;
+      // The level ends at the second pclk edge after the synchronized core
+      // reset falls, itself at the second clk edge after rst_n rises. A write
+      // taken at that edge or before it is lost.
+      fork
+        begin
+          #(reset_ns);
+          reset_release(1'b1, 1'b0);
+          repeat (2) @(posedge clk);
+          repeat (2) @(posedge pclk);
+          level_end = $realtime;
+        end
+        begin
+          #(reset_ns + offset);
+          apb_write(ADDR_STATUS, 32'h10);
+          write_end = u_apb.result_time;
+        end
+      join
+      wait_pending_clear("a core reset in the W1C sweep");
+      apb_read(ADDR_STATUS, status);
+      lost = status[4];
+      if (lost != (write_end <= level_end))
+        fail("seen_w1c", $sformatf("W1C taken %0.3f ns after the release %s, the level ending %0.3f ns after it",
+                                   write_end - release_time, lost ? "lost" : "clears", level_end - release_time));
+      if (lost) lost_count++;
+      else      taken_count++;
+      reset_settle($sformatf("point %0d of the W1C sweep", point));
+      events_pause();
+    end
+    if (lost_count == 0 || taken_count == 0)
+      fail("seen_w1c", $sformatf("the W1C sweep gives %0d lost and %0d taken clears", lost_count, taken_count));
+    seen_clear("after the W1C sweep");
+    $display("W1C sweep over %0d points, %0d lost in the core reset level, %0d taken", points, lost_count, taken_count);
+  endtask
+
+  // one interrupt after a long core reset with the enable, none without it
+  task automatic seen_irq();
+    int rises;
+    bit irq_after;
+    events_pause();
+    for (int enabled = 1; enabled >= 0; enabled--) begin
+      seen_clear("before a long core reset");
+      apb_write(ADDR_IRQ_EN, enabled ? 32'h10 : 32'hFFFF_FFEF);
+      rises = irq_rises;
+      seen_long_reset(1'(enabled), "seen_irq");
+      if (irq !== 1'(enabled))
+        fail("seen_irq", $sformatf("irq %0b after a long core reset, IRQ_EN.CORE_RESET_SEEN %0d", irq, enabled));
+      if (irq_rises != rises + enabled)
+        fail("seen_irq", $sformatf("%0d interrupts after a long core reset, IRQ_EN.CORE_RESET_SEEN %0d",
+                                   irq_rises - rises, enabled));
+
+      // the enable alone raises irq while the bit stands, from the edge of
+      // the write as for bits 1:0, and the W1C lowers it the same way
+      write_irq(ADDR_IRQ_EN, 32'h10, irq_after);
+      if (!irq_after) fail("seen_irq", "irq low after the write of IRQ_EN.CORE_RESET_SEEN with the bit set");
+      write_irq(ADDR_STATUS, 32'h10, irq_after);
+      if (irq_after) fail("seen_irq", "irq high after the W1C of CORE_RESET_SEEN");
+      wait_pclk(20);
+      if (irq_rises != rises + 1)
+        fail("seen_irq", $sformatf("%0d interrupts after a long core reset and its W1C, expected one",
+                                   irq_rises - rises));
+    end
+    apb_write(ADDR_IRQ_EN, 32'h0);
+    reset_settle("a long core reset");
+  endtask
+
+  // an APB reset alone clears the bit, its enable and irq
+  task automatic seen_presetn();
+    logic [31:0] status;
+    events_pause();
+    align_clk();
+    reset_pulse(1'b1, 1'b0);
+    wait_pending_clear("a core reset ahead of an APB reset");
+    apb_read(ADDR_STATUS, status);
+    if (!status[4]) fail("seen_sticky", $sformatf("STATUS reads %08h after a core reset", status));
+    apb_write(ADDR_IRQ_EN, 32'h10);
+    wait_pclk(1);
+    if (!irq) fail("seen_irq", "irq low with CORE_RESET_SEEN and its enable set");
+    align_clk();
+    reset_pulse(1'b0, 1'b1);
+    apb_read(ADDR_STATUS, status);
+    if (status[4]) fail("seen_presetn", $sformatf("STATUS reads %08h after an APB reset", status));
+    apb_expect(ADDR_IRQ_EN, 32'h0, "seen_presetn");
+    if (irq) fail("seen_presetn", "irq high after an APB reset");
+    reset_settle("an APB reset with CORE_RESET_SEEN set");
+  endtask
+
+  // rst_n meets a read or a write of STATUS or IRQ_EN: the reset leads by up
+  // to 24 core cycles, or the access by up to 19
+  task automatic seen_access(input int points);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] write_data;
+    logic [31:0] enable;
+    logic [31:0] status;
+    bit          write;
+    bit          error;
+    bit          aborted;
+    int          waits;
+    bit          done;
+    int          kind;
+    int          offset;
+    int          started;
+    int          rises;
+    realtime     asserted;
+    int          reads [4];
+
+    reads = '{0, 0, 0, 0};
+    events_pause();
+    for (int point = 0; point < points; point++) begin
+      kind       = point % 4;
+      offset     = point - 24;
+      write      = kind == 1 || kind == 2;
+      address    = (kind < 2) ? ADDR_STATUS : ADDR_IRQ_EN;
+      enable     = (kind >= 2 && (point / 4) % 2 == 1) ? 32'h10 : 32'h0;
+      write_data = (kind == 1) ? 32'h10 : enable;
+      seen_clear("before a core reset that meets an access");
+      apb_write(ADDR_IRQ_EN, (kind == 3) ? enable : 32'h0);
+      rises = irq_rises;
+
+      // reset and access in either order
+      align_clk();
+      started = u_apb.started;
+      done    = 1'b0;
+      if (offset < 0) begin
+        reset_assert(1'b1, 1'b0);
+        irq_quiet = 1'b1;
+        asserted  = $realtime;
+        wait_clk(-offset);
+      end
+      fork
+        begin
+          apb_raw(write, address, write_data, data, error, aborted, waits);
+          done = 1'b1;
+        end
+      join_none
+      if (offset >= 0) begin
+        while (u_apb.started == started) @(posedge pclk);
+        wait_clk(offset);
+        #(period_ns * 0.3);
+        reset_assert(1'b1, 1'b0);
+        irq_quiet = 1'b1;
+        asserted  = $realtime;
+      end
+      #(asserted + reset_ns - $realtime);
+      reset_release(1'b1, 1'b0);
+      irq_quiet = 1'b0;
+      while (!done) @(posedge pclk);
+
+      // The access needs no core, so it ends as at any other time
+      if (error || aborted || waits != 0)
+        fail("seen_access", $sformatf("access %0d to %03h ends with error %0d, abort %0d, %0d wait states",
+                                      kind, address, error, aborted, waits));
+      if (kind == 0 && data[4] && !data[2])
+        fail("seen_access", $sformatf("STATUS reads %08h with the bit cleared before the reset", data));
+      if (kind == 0) reads[{data[2], data[4]}]++;
+      if (kind == 3 && data !== enable)
+        fail("seen_access", $sformatf("IRQ_EN reads %08h, written %08h", data, enable));
+      wait_pending_clear("a core reset that meets an access");
+      apb_read(ADDR_STATUS, status);
+      if (!status[4])
+        fail("seen_access", $sformatf("STATUS reads %08h after a core reset that meets access %0d at offset %0d",
+                                      status, kind, offset));
+      apb_read(ADDR_IRQ_EN, data);
+      if (data !== enable) fail("seen_access", $sformatf("IRQ_EN reads %08h, expected %08h", data, enable));
+      wait_pclk(2);
+      if (irq_rises != rises + int'(enable[4]) || irq !== enable[4])
+        fail("seen_access", $sformatf("%0d interrupts and irq %0b after the reset, IRQ_EN %08h",
+                                      irq_rises - rises, irq, enable));
+      apb_write(ADDR_IRQ_EN, 32'h0);
+      reset_settle($sformatf("a core reset that meets access %0d at offset %0d", kind, offset));
+      events_pause();
+    end
+    seen_clear("after the access sweep");
+    $display("access sweep over %0d points, STATUS read %0d times ahead of the level, %0d in its first cycle, %0d with both bits",
+             points, reads[0], reads[2], reads[3]);
+  endtask
+
+  // Both resets at the minimum length, released in one order at a set of
+  // leads of presetn. A core reset then shows the bit live.
+  task automatic seen_order(input string order);
+    real         leads [$];
+    logic [31:0] status;
+    int          set_count;
+
+    case (order)
+      "presetn_first": leads = '{2.0 * PCLK_PERIOD_NS, 2.33 * PCLK_PERIOD_NS, 3.17 * PCLK_PERIOD_NS,
+                                 5.09 * PCLK_PERIOD_NS};
+      "rst_n_first":   leads = '{-2.1 * period_ns, -3.0 * period_ns, -1.0 * PCLK_PERIOD_NS,
+                                 -3.5 * PCLK_PERIOD_NS};
+      default:         for (int i = 0; i < 18; i++) leads.push_back(0.1 - 2.0 * period_ns + 1.25 * i);
+    endcase
+    set_count = 0;
+    foreach (leads[i]) begin
+      events_pause();
+      @(posedge pclk);
+      #(PCLK_PERIOD_NS * 0.3);
+      reset_assert(1'b1, 1'b1);
+      #(reset_ns);
+      release_in_order(leads[i]);
+      wait_pending_clear("both resets");
+      apb_read(ADDR_STATUS, status);
+      if (status[4]) set_count++;
+      seen_power_up(status, leads[i], $sformatf("both resets, presetn %0.3f ns ahead", leads[i]));
+      reset_settle($sformatf("both resets, presetn %0.3f ns ahead", leads[i]));
+    end
+    $display("release order %s over %0d leads, CORE_RESET_SEEN set after %0d", order, leads.size(), set_count);
+
+    events_pause();
+    align_clk();
+    reset_pulse(1'b1, 1'b0);
+    wait_pending_clear("a core reset after both resets");
+    apb_read(ADDR_STATUS, status);
+    if (!status[4]) fail("seen_sticky", $sformatf("STATUS reads %08h after a core reset", status));
+    seen_clear("after a core reset");
+    reset_settle("a core reset after both resets");
+  endtask
+
+  task automatic seen_part(input string part);
+    case (part)
+      "readback":      seen_readback();
+      "sticky":        seen_sticky(4);
+      "w1c":           seen_w1c(24);
+      "irq":           seen_irq();
+      "presetn":       seen_presetn();
+      "access":        seen_access(44);
+      "presetn_first",
+      "rst_n_first",
+      "together":      seen_order(part);
+      default:         fail("settings", {"unknown test seen_", part});
+    endcase
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
   initial begin
     logic [31:0] value;
+    string       parts [$];
 
     // settings
     void'($value$plusargs("test=%s", test_name));
@@ -1424,10 +1866,13 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", folder));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("order=%s", power_order));
     reset_ns = (8.0 * PCLK_PERIOD_NS > 16.0 * period_ns) ? 8.0 * PCLK_PERIOD_NS : 16.0 * period_ns;
     void'($urandom(seed));
-    $display("test %s, case %s, seed %0d, core period %0.3f ns, reset %0.1f ns",
-             test_name, case_name, seed, period_ns, reset_ns);
+    $display("test %s, case %s, seed %0d, core period %0.3f ns, reset %0.1f ns, release %s",
+             test_name, case_name, seed, period_ns, reset_ns, power_order);
+    if (power_order != "together" && power_order != "presetn_first" && power_order != "rst_n_first")
+      fail("settings", {"unknown release order ", power_order});
 
     // case files
     u_source.folder = folder;
@@ -1441,12 +1886,23 @@
     // both resets from time zero at the minimum length
     setup_done = 1'b1;
     #(reset_ns);
-    reset_release(1'b1, 1'b1);
+    release_in_order(order_lead(power_order));
     wait_pending_clear("the first reset");
+    config_busy = 1'b0;
     apb_read(ADDR_STATUS, value);
     if (value[3:0] != 4'h0) fail("apb_reset_values", $sformatf("STATUS reads %08h after the first reset", value));
+    seen_power_up(value, order_lead(power_order), "the first reset");
     if (test_name != "apb") events_resume("the first reset");
 
+    // CORE_RESET_SEEN ahead of the frames of the test
+    case (test_name)
+      "reset_core": parts = '{"readback", "sticky", "w1c", "irq", "access"};
+      "resets":     parts = '{"presetn", "presetn_first", "rst_n_first", "together"};
+      "seen_order": parts = '{power_order};
+      default:      if (test_name.substr(0, 4) == "seen_") parts = '{test_name.substr(5, test_name.len() - 1)};
+    endcase
+    foreach (parts[i]) seen_part(parts[i]);
+
     case (test_name)
       "workload":       test_workload();
       "stalls":         test_stalls();
@@ -1460,6 +1916,13 @@
       "reset_apb":      test_reset_apb();
       "resets":         test_resets();
       "stream":         test_stream();
+      "seen_sticky",
+      "seen_w1c",
+      "seen_irq",
+      "seen_presetn",
+      "seen_readback",
+      "seen_access",
+      "seen_order":     run_case();
       default:          fail("settings", {"unknown test ", test_name});
     endcase
 
--- a/tb/mre_tb_apb.sv
+++ b/tb/mre_tb_apb.sv
@@ -40,6 +40,7 @@
   bit          result_error    = 1'b0;
   bit          result_aborted  = 1'b0;
   int          result_waits    = 0;
+  realtime     result_time     = 0.0;
 
   initial begin
     apb_psel    = 1'b0;
@@ -92,6 +93,7 @@
             result_data   = apb_prdata;
             result_error  = apb_pslverr;
             result_waits  = waits;
+            result_time   = $realtime;
             apb_psel     <= 1'b0;
             apb_penable  <= 1'b0;
             served        = served + 1;
