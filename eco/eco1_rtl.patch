ECO 1, from release 1.3. A write to a read-only register (ID, STATUS, CNT_CYCLES to
CNT_FRAMES, LAT_MIN and LAT_MAX) completes at once with apb_pslverr high and changes
nothing, as a write outside the map already does. Such a write was ignored without a sign.

Only the D input of error_q changes, so that the ECO can be made in metal on spare gates.
ready_next is the D input of ready_q, and ready_next & ~mapped the old D input of error_q:

  error_q.D = ready_next & (~mapped | (apb_pwrite & read_only))
  read_only = ~apb_paddr[11] & ~apb_paddr[10] & ~apb_paddr[9] & ~apb_paddr[8] & ~apb_paddr[7]
              & (  (~apb_paddr[6] & ~apb_paddr[5] & ~apb_paddr[4] & ~apb_paddr[2])
                 | (~apb_paddr[6] &  apb_paddr[5])
                 | ( apb_paddr[6] & ~apb_paddr[5] & ~apb_paddr[4] & ~apb_paddr[3]))

--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -47,6 +47,7 @@
   logic        frame_register;
   logic        command_register;
   logic        mapped;
+  logic        read_only;
   logic        write_waits;
   logic        ready_next;
   logic [31:0] read_value;
@@ -64,6 +65,7 @@
   assign frame_register   = (index >= 10'(FRAME_FIRST)) & (index < 10'(FRAME_FIRST + FRAME_REGS));
   assign command_register = (index == 10'h001) | (index == 10'h003) | (index == 10'h004);
   assign mapped           = (index <= 10'h004) | ((index >= 10'h008) & (index <= 10'h011)) | frame_register;
+  assign read_only        = (index == 10'h000) | (index == 10'h002) | ((index >= 10'h008) & (index <= 10'h011));
 
   // Writes to frame and command registers wait while a command is open, so that the
   // shadow set and the command data never change under the core's copy.
@@ -84,7 +86,7 @@
       error_q <= 1'b0;
     end else begin
       ready_q <= ready_next;
-      error_q <= ready_next & ~mapped;
+      error_q <= ready_next & (~mapped | (apb_pwrite & read_only));
     end
   end
 
