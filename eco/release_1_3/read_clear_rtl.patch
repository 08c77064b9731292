--- a/rtl/teq_config_status.v
+++ b/rtl/teq_config_status.v
@@ -93,15 +93,22 @@
   wire is_target = in_addr[5:4] == 2'b10 && in_addr[3:0] <= 4'h6;
   wire is_control = in_addr <= 6'h02;
   wire is_counter = in_addr[5:4] == 2'b11 && in_addr[3:0] <= 4'hd;
+  wire clearable = is_counter && in_addr[3:0] != 4'h4 && in_addr[3:0] != 4'h6 && in_addr[3:0] != 4'hd;
   wire writable = is_control || is_tap || is_target;
   wire readable = writable || is_counter;
   wire do_write = in_valid && in_opcode == 4'd1 && writable;
-  wire do_read = in_valid && in_opcode == 4'd2;
+  wire do_read = in_valid && (in_opcode == 4'd2 || in_opcode == 4'd3);
 
   reg [3:0] waiting;
   wire      full = (waiting == 4'd8);
   wire      answer = do_read && !full;
-  wire      error = in_valid && !((in_opcode == 4'd1 && writable) || (in_opcode == 4'd2 && readable && !full));
+  wire      error = in_valid && !((in_opcode == 4'd1 && writable) || (in_opcode == 4'd2 && readable && !full) ||
+                                  (in_opcode == 4'd3 && clearable && !full));
+
+  // read and clear: the counter restarts at the edge that takes the reply's
+  // value, from that cycle's own events
+  wire        clear = answer && in_opcode == 4'd3 && clearable;
+  wire [15:0] cleared = clear ? 16'd1 << in_addr[3:0] : 16'd0;
 
   // registers
   reg [3:0]  ctrl;
@@ -214,19 +221,19 @@
       port_errors <= 16'd0;
       waiting <= 4'd0;
     end else begin
-      delivered <= delivered + {15'd0, in_delivered};
-      dropped <= dropped + {15'd0, in_dropped};
-      aborted <= aborted + {14'd0, in_aborted};
-      frames <= frames + {15'd0, in_frame};
+      delivered <= (cleared[0] ? 16'd0 : delivered) + {15'd0, in_delivered};
+      dropped <= (cleared[1] ? 16'd0 : dropped) + {15'd0, in_dropped};
+      aborted <= (cleared[2] ? 16'd0 : aborted) + {14'd0, in_aborted};
+      frames <= (cleared[3] ? 16'd0 : frames) + {15'd0, in_frame};
       syndrome_fails <= syndrome_fails + {14'd0, ev_syndrome};
-      stray <= stray + {15'd0, in_stray};
+      stray <= (cleared[5] ? 16'd0 : stray) + {15'd0, in_stray};
       turnaround_max <= worst;
-      decoder_idle <= decoder_idle + {14'd0, ev_idle};
-      pass2_stalls <= pass2_stalls + {12'd0, stall_sum};
-      lms_updates <= lms_updates + {15'd0, ev_lms};
-      cfg_errors <= cfg_errors + {15'd0, error};
-      blk_finished <= blk_finished + {12'd0, finished_sum};
-      sample_waits <= sample_waits + {12'd0, wait_sum};
+      decoder_idle <= (cleared[7] ? 16'd0 : decoder_idle) + {14'd0, ev_idle};
+      pass2_stalls <= (cleared[8] ? 16'd0 : pass2_stalls) + {12'd0, stall_sum};
+      lms_updates <= (cleared[9] ? 16'd0 : lms_updates) + {15'd0, ev_lms};
+      cfg_errors <= (cleared[10] ? 16'd0 : cfg_errors) + {15'd0, error};
+      blk_finished <= (cleared[11] ? 16'd0 : blk_finished) + {12'd0, finished_sum};
+      sample_waits <= (cleared[12] ? 16'd0 : sample_waits) + {12'd0, wait_sum};
       port_errors <= port_errors + {12'd0, error_sum};
       waiting <= waiting + {3'd0, answer} - {3'd0, in_sent};
     end
