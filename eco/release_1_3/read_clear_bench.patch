diff --git a/tb/zigzag_tb.sv b/tb/zigzag_tb.sv
index 75e8890..1f96dc6 100644
--- a/tb/zigzag_tb.sv
+++ b/tb/zigzag_tb.sv
@@ -45,6 +45,7 @@ module zigzag_tb;
 
   // run options
   string test;
+  string cases;
   real   period_ns;
 
   // stimulus lines
@@ -67,11 +68,12 @@ module zigzag_tb;
   bit          block_erased[$];
   logic [31:0] word_expected[$];
 
-  // expected replies, by kind: exact, any, range, unchanged, adapter
+  // expected replies, by kind: exact, any, range, unchanged, adapter, step, sum, same sum, link count, earlier sum
   int          reply_address[$];
   int          reply_value[$];
   int          reply_high[$];
   byte         reply_kind[$];
+  bit          reply_clear[$];
   int          reply_blocks_before[$];
   int          reply_got[$];
 
@@ -98,6 +100,12 @@ module zigzag_tb;
   bit [7:0] started_partitions;
   int  finished_floor[$];
   int  wait_floor[$];
+  int  cleared_sum[int];
+  int  total_seen[int];
+  int  segment_total[int];
+  int  segment_delivered;
+  int  segment_dropped;
+  bit  block_begun;
   int  silence;
   int  waited;
   int  tail_left;
@@ -114,6 +122,17 @@ module zigzag_tb;
   int     reply_seen[int];
   int     segment_seen[int];
 
+  // read and clears with a read of the same counter in the next cycle, whose reply is the count added at the
+  // clear's own edge
+  int     clear_cycle;
+  int     clear_address;
+  bit     behind_clear[int][$];
+  int     edge_measured[int];
+  int     edge_busy[int];
+  int     edge_one[int];
+  int     edge_all[int];
+  int     edge_most[int];
+
   task automatic mismatch(input string text);
     errors++;
 `ifdef VERILATOR
@@ -157,7 +176,7 @@ module zigzag_tb;
         fields = $sscanf(line, "%s %d %h", tag, count, word);
         if (fields != 3 || count > 3)
           give_up({"bad stimulus line: ", line});
-      end else if (tag == "I" || tag == "R" || tag == "E") begin
+      end else if (tag == "I" || tag == "R" || tag == "E" || tag == "W") begin
         fields = $sscanf(line, "%s %d", tag, count);
         if (fields != 2 || count < 0)
           give_up({"bad stimulus line: ", line});
@@ -181,9 +200,11 @@ module zigzag_tb;
     segment_reply_start.push_back(reply_address.size());
   endtask
 
-  task automatic add_reply(input int address, input byte kind, input int value, input int high, input int blocks_before);
+  task automatic add_reply(input int address, input byte kind, input int value, input int high, input int blocks_before,
+                           input bit clear = 1'b0);
     reply_address.push_back(address);
     reply_kind.push_back(kind);
+    reply_clear.push_back(clear);
     reply_value.push_back(value);
     reply_high.push_back(high);
     reply_blocks_before.push_back(blocks_before);
@@ -271,15 +292,36 @@ module zigzag_tb;
         block_first_word.push_back(word_expected.size());
         block_erased.push_back(1'b0);
         words_due = mode == "E" ? erased_beats : 4 * cwords;
-      end else if (tag == "S") begin
+      end else if (tag == "S" || (tag == "C" && words_in(line) == 3)) begin
         value = "";
         address = 0;
         if ($sscanf(line, "%s %h %s", tag, address, value) != 3)
           give_up({"bad expectation line: ", line});
         number = 0;
-        if (value != "xxxx")
-          void'($sscanf(value, "%h", number));
-        add_reply(address, value == "xxxx" ? "*" : "=", number, number, block_number.size());
+        if (value != "xxxx" && $sscanf(value, "%h", number) != 1)
+          give_up({"bad expectation line: ", line});
+        add_reply(address, value == "xxxx" ? "*" : "=", number, number, block_number.size(), tag == "C");
+      end else if (tag == "C" || tag == "H" || tag == "Z") begin
+        address = 0;
+        number = 0;
+        limit = 0;
+        if (words_in(line) != 4 || $sscanf(line, "%s %h %h %h", tag, address, number, limit) != 4)
+          give_up({"bad expectation line: ", line});
+        add_reply(address, tag == "C" ? "r" : tag == "H" ? "h" : "z", number, limit, block_number.size(), tag != "Z");
+      end else if (tag == "Y" || tag == "G" || tag == "V") begin
+        address = 0;
+        number = 0;
+        value = "";
+        if (tag == "Y")
+          fields = $sscanf(line, "%s %h %h", tag, address, number);
+        else if (tag == "V")
+          fields = $sscanf(line, "%s %h %d", tag, address, number);
+        else
+          fields = $sscanf(line, "%s %h %s", tag, address, value);
+        if (words_in(line) != 3 || fields != 3 || (tag == "G" && value != "delivered" && value != "dropped"))
+          give_up({"bad expectation line: ", line});
+        add_reply(address, tag == "Y" ? "y" : tag == "V" ? "v" : "g", tag == "G" ? value == "dropped" : number, 0,
+                  block_number.size());
       end else if (tag == "N" || tag == "A") begin
         address = 0;
         number = 0;
@@ -320,6 +362,7 @@ module zigzag_tb;
       wait_floor.push_back($countones(started_partitions));
   endtask
 
+  // with read and clears, the floor holds for the value plus the counter's cleared sum
   task automatic check_floor(input int address, input int value);
     int floor;
     if (address == BLK_FINISHED || address == SAMPLE_WAITS) begin
@@ -344,12 +387,18 @@ module zigzag_tb;
   endtask
 
   task automatic apply();
+    if (stim_now == "W" && stim_left > 0) begin
+      if (block_begun)
+        stim_left = 0;
+      else if (stim_left == 1)
+        give_up($sformatf("no delivered block began within %0d cycles of a W line", stim_count[stim_line - 1]));
+    end
     while (!stim_done && stim_left == 0) begin
       if (stim_line == stim_kind.size()) begin
         stim_done = 1'b1;
       end else begin
         stim_now = stim_kind[stim_line];
-        stim_left = stim_now == "B" ? 1 : stim_count[stim_line];
+        stim_left = stim_now == "B" ? 1 : stim_now == "W" ? stim_count[stim_line] + 1 : stim_count[stim_line];
         if (stim_now == "E") begin
           stim_done = 1'b1;
           wait_limit = stim_count[stim_line];
@@ -366,8 +415,14 @@ module zigzag_tb;
       smp_valid = 1'b1;
       smp_type = stim_count[stim_line - 1];
       smp_data = stim_word[stim_line - 1];
-      if (smp_type == 2'd2 && smp_data[3:0] == 4'd2 && high_edges >= FIRST_ACCEPTED)
+      if (smp_type == 2'd2 && (smp_data[3:0] == 4'd2 || smp_data[3:0] == 4'd3) && high_edges >= FIRST_ACCEPTED) begin
         note_read(smp_data[13:8]);
+        behind_clear[smp_data[13:8]].push_back(clear_cycle == cycle && clear_address == smp_data[13:8]);
+        if (smp_data[3:0] == 4'd3) begin
+          clear_cycle = cycle + 1;
+          clear_address = smp_data[13:8];
+        end
+      end
     end else if (stim_now == "R") begin
       rst_n = 1'b0;
     end
@@ -441,6 +496,11 @@ module zigzag_tb;
     finished_floor.delete();
     wait_floor.delete();
     segment_seen.delete();
+    cleared_sum.delete();
+    total_seen.delete();
+    behind_clear.delete();
+    segment_delivered = 0;
+    segment_dropped = 0;
     silence = 0;
   endtask
 
@@ -462,6 +522,11 @@ module zigzag_tb;
       "r":     return $sformatf("%04h to %04h", reply_value[index], reply_high[index]);
       "u":     return "the previous reply from this address";
       "a":     return $sformatf("the tap of accumulator %04h %0d a report", reply_value[index] & 'h3fff, reply_high[index]);
+      "h":     return $sformatf("the previous reply from this address plus %0d to %0d", reply_value[index], reply_high[index]);
+      "z":     return $sformatf("a sum with the cleared values from %04h to %04h", reply_value[index], reply_high[index]);
+      "y":     return $sformatf("a sum with the cleared values equal to that of address %02h", reply_value[index]);
+      "g":     return $sformatf("a sum with the cleared values equal to the %s blocks", reply_value[index] ? "dropped" : "delivered");
+      "v":     return $sformatf("the last sum of this address in segment %0d", reply_value[index]);
       default: return $sformatf("%04h", reply_value[index]);
     endcase
   endfunction
@@ -469,7 +534,9 @@ module zigzag_tb;
   task automatic take_reply();
     int address;
     int value;
+    int total;
     bit good;
+    bit measured;
     address = dec_data[21:16];
     value = dec_data[15:0];
     if (beat_in_block != 0)
@@ -478,23 +545,61 @@ module zigzag_tb;
       mismatch($sformatf("reply %08h with no reply expected", dec_data));
       return;
     end
+    total = ((cleared_sum.exists(address) ? cleared_sum[address] : 0) + value) & 'hffff;
     case (reply_kind[reply_next])
       "*": good = 1'b1;
+      "h": good = segment_seen.exists(address) && value - segment_seen[address] >= reply_value[reply_next] &&
+                  value - segment_seen[address] <= reply_high[reply_next];
+      "z": good = total >= reply_value[reply_next] && total <= reply_high[reply_next];
+      "y": good = total_seen.exists(reply_value[reply_next]) && total == total_seen[reply_value[reply_next]];
+      "v": good = segment_total.exists(64 * reply_value[reply_next] + address) &&
+                  total == segment_total[64 * reply_value[reply_next] + address];
+      "g": begin
+        good = total == (reply_value[reply_next] ? segment_dropped : segment_delivered);
+        if (block_next < reply_blocks_before[reply_next] || beat_in_block != 0)
+          mismatch($sformatf("reply %0d compares with the blocks on the link before all those listed ahead of it have left",
+                             reply_next - segment_reply_start[segment]));
+      end
       "r": good = value >= reply_value[reply_next] && value <= reply_high[reply_next];
       "u": good = segment_seen.exists(address) && value == segment_seen[address];
       "a": good = segment_seen.exists(LMS_UPDATES) &&
                   value == adapter_tap(reply_value[reply_next], reply_high[reply_next], segment_seen[LMS_UPDATES]);
       default: good = value == reply_value[reply_next];
     endcase
-    check_floor(address, value);
+    check_floor(address, total);
     if (dec_data[31:22] != 0 || address != reply_address[reply_next] || !good)
       mismatch($sformatf("reply %0d expected %02h:%s got %08h", reply_next - segment_reply_start[segment], reply_address[reply_next],
                          reply_wanted(reply_next), dec_data));
     if (address == BLK_DROPPED) begin
-      reply_got[reply_next] = value;
+      reply_got[reply_next] = total;
       drop_checks.push_back(reply_next);
       settle_drop_checks();
     end
+    if (behind_clear.exists(address) && behind_clear[address].size() != 0) begin
+      measured = behind_clear[address].pop_front();
+      if (measured) begin
+        if (!edge_measured.exists(address)) begin
+          edge_measured[address] = 0;
+          edge_busy[address] = 0;
+          edge_one[address] = 0;
+          edge_all[address] = 0;
+          edge_most[address] = 0;
+        end
+        edge_measured[address]++;
+        if (value != 0)
+          edge_busy[address]++;
+        if (value == 1)
+          edge_one[address]++;
+        if (value == 8)
+          edge_all[address]++;
+        if (value > edge_most[address])
+          edge_most[address] = value;
+      end
+    end
+    if (reply_clear[reply_next])
+      cleared_sum[address] = total;
+    total_seen[address] = total;
+    segment_total[64 * segment + address] = total;
     reply_seen[address] = value;
     segment_seen[address] = value;
     reply_next++;
@@ -517,6 +622,7 @@ module zigzag_tb;
       block_erased[index] = erased;
       symbol_errors = 0;
       if (!erased) begin
+        block_begun = 1'b1;
         started_blocks++;
         started_partitions[block_number[index] % 8] = 1'b1;
       end
@@ -554,6 +660,10 @@ module zigzag_tb;
         blocks_erased++;
       else
         blocks_delivered++;
+      if (erased && mode == "A")
+        segment_dropped++;
+      if (!erased)
+        segment_delivered++;
       beat_in_block = 0;
       block_next++;
       settle_drop_checks();
@@ -562,6 +672,7 @@ module zigzag_tb;
 
   // beats up to the eighth low edge of a reset still belong to the segment before it
   task automatic observe();
+    block_begun = 1'b0;
     if (low_edges == 1)
       reset_pending = 1'b1;
     if (low_edges >= RESET_ACTS || (reset_pending && low_edges == 0)) begin
@@ -635,10 +746,17 @@ module zigzag_tb;
     last_decision = -1;
     blocks_delivered = 0;
     blocks_erased = 0;
+    segment_delivered = 0;
+    segment_dropped = 0;
+    block_begun = 1'b0;
+    clear_cycle = -1;
+    clear_address = -1;
 
     test = "";
     if (!$value$plusargs("test=%s", test))
       give_up("no +test=NAME given");
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
     period_ns = 0.888;
     void'($value$plusargs("period_ns=%f", period_ns));
 
@@ -649,8 +767,8 @@ module zigzag_tb;
     stim_kind.push_back("I");
     stim_count.push_back(START_IDLE);
     stim_word.push_back('0);
-    read_stimulus({"tests/cases/", test, ".stim"});
-    read_expectation({"tests/cases/", test, ".exp"});
+    read_stimulus({cases, "/", test, ".stim"});
+    read_expectation({cases, "/", test, ".exp"});
     for (int line = 0; line < stim_kind.size(); line++)
       if (stim_kind[line] == "E")
         wait_limit = stim_count[line];
@@ -698,6 +816,9 @@ module zigzag_tb;
 
     $display("%0d blocks delivered, %0d erased, %0d net symbols, %0d cycles", blocks_delivered, blocks_erased, net_symbols, cycle);
     $display("FIGURE cycles %0d", cycle);
+    foreach (edge_measured[address])
+      $display("clear edges of %02h: %0d measured, %0d with events, %0d with one, %0d with eight, at most %0d", address,
+               edge_measured[address], edge_busy[address], edge_one[address], edge_all[address], edge_most[address]);
     // throughput is taken from the first to the last delivered beat, both counted, which leaves out the
     // pipeline's fill and drain
     if (test == "workload") begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index d23fe30..de1b8c3 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,8 +13,9 @@ NAME.stim, applied in order, one clock cycle per B or I cycle:
 - `B t DATA` : one cycle with smp_valid=1, smp_type=t (0..3), smp_data=DATA (exactly 32 hex digits, sample 0 in the last two digits).
 - `I n` : n cycles with smp_valid=0 (smp_type 0, smp_data 0).
 - `R n` : rst_n low for n cycles with smp_valid=0, then rst_n high. The stimulus then continues with the next line in the cycle right after rst_n rises (edge 0 of the interface document's Reset section), so a B line placed after `I 6` is the first beat that must be accepted, and B lines within the first 6 cycles must be ignored by the design.
+- `W n` : idle until the first beat of a delivered block (dec_type 0) is on the decision link, at most n cycles, then go on with the next line in the following cycle. Only configuration beats may follow it before the next `R`, because the model cannot know how long it lasts.
 - `E n` : end of stimulus; the bench then idles and waits at most n cycles for the remaining expected output.
-The bench starts every case with rst_n low for 16 cycles and then 10 idle cycles before the first stim line; the model treats that as a reset at the start.
+The bench starts every case with rst_n low for 16 cycles and then 10 idle cycles before the first stim line; the model treats that as a reset at the start. It reads NAME.stim and NAME.exp from tests/cases/, or from the folder that `+cases=DIR` names.
 
 NAME.exp, the decision link in order:
 - `K k c m [n]` : block number k (counted from 0 in link order since the last reset, across frames), with c codewords (1..4), and mode m: `D` must be delivered, `E` must be erased, `A` delivered or erased (a drop that depends on timing). n is the number of erased beats (dec_type 2, dec_data 0) if the block is not delivered, the number of its net beats (frame beats 4Cj+1 to 4Cj+4C of block j) that arrived; it is given on every E and A line, and taken as 4c when absent. A block with n = 0 (aborted after its first beat) has no K line but keeps its block number. After a D or A line exactly 4c `d` lines follow, after an E line exactly n:
@@ -24,7 +25,16 @@ NAME.exp, the decision link in order:
 - `N aa llll hhhh` : a status reply from address aa whose value lies from llll to hhhh (4 hex digits each), both included.
 - `U aa` : a status reply from address aa equal to the previous reply from that address since the last reset.
 - `A aa cccc s` : a status reply from a `TAPk` address aa, whose value is bits 13:6 of the accumulator cccc (4 hex digits, 14-bit two's complement) after it was moved by s (signed decimal) for every applied report and saturated to 14 bits. The number of applied reports is the value of the latest `LMS_UPDATES` (0x39) reply since the last reset. It is used only where every report since the tap write has one sign pattern, so that the order in which the adapter applies them does not matter.
-- S, N, U and A lines are all replies and are checked in order among replies.
+- `C aa vvvv`, `C aa xxxx` or `C aa llll hhhh` : a reply to a read and clear (opcode 3) of counter aa, with the value vvvv, any value, or a value from llll to hhhh. The value is added to the cleared sum of aa.
+- `H aa llll hhhh` : a reply to a read and clear of aa whose value exceeds the previous reply from aa by llll to hhhh, used for a read and clear in the cycle after a plain read of the same counter. The value is added to the cleared sum of aa.
+- `Z aa llll hhhh` : a reply to a plain read of aa whose value plus the cleared sum of aa lies from llll to hhhh. This is the count that the counter would hold with no clears (Zigzag-TEQ interface, section "Read and clear"), modulo 2^16.
+- `Y aa bb` : a reply to a plain read of aa whose value plus the cleared sum of aa equals that of the latest reply from bb.
+- `G aa delivered` or `G aa dropped` : a reply to a plain read of aa whose value plus the cleared sum of aa equals the number of blocks delivered, or of mode A blocks erased, since the last reset. Every block listed ahead of the line must have left before the reply.
+- `V aa k` : a reply to a plain read of aa whose value plus the cleared sum of aa equals that of the last reply from aa in segment k (segments are counted from 0 and begin at each X). It is used where the beats since a reset repeat those of segment k with plain reads in place of read and clears, so the design's timing repeats too, and a counter whose value depends on timing must then read the sum of segment k.
+- The cleared sums start from 0 at every reset. The lower bounds that the bench puts on BLK_FINISHED and SAMPLE_WAITS replies, and the count of erased mode A blocks that it compares with BLK_DROPPED replies, apply to the value plus the cleared sum, for plain reads and for read and clears.
+- A read and clear with no reply line is one that the generator knows to find eight reads waiting, so it is not answered. It must not be of BLK_FINISHED or SAMPLE_WAITS, because the bench pairs each read of those with its reply in order to apply its floor.
+- S, N, U, A, C, H, Z, Y, G and V lines are all replies and are checked in order among replies.
+- After a read and clear, a plain read or another read and clear of the same counter in the next cycle returns the count that the counter added at the edge of the clear. The bench prints for each counter how many such edges it measured and how many had events (`clear edges of aa`), which shows whether a case reaches events in the clear's own cycle.
 - `X` : a reset in the stimulus (at the matching `R` line). Output for blocks before X may stop at any beat (a block cut by the reset may be incomplete), and after the reset the bench expects the blocks and replies listed after X, numbered again from 0.
 - `F name value` : the model's expected figure (for example `F net_symbols 14336`), informational.
 
