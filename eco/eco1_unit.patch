ECO 1, from release 1.3: the control unit test expects pslverr on its write to ID, which
is read-only, and still reads ID back unchanged after it.

--- a/tests/unit/control/apb_control_tb.sv
+++ b/tests/unit/control/apb_control_tb.sv
@@ -351,3 +351,3 @@
     apb_transfer(1'b1, ID_ADDRESS, 32'h0, data, error);
-    check(!error, "pslverr on a write to ID");
+    check(error, "no pslverr on a write to ID");
     read_expect(ID_ADDRESS, 32'h5250_4A01, "ID after a write");
