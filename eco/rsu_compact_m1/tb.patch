diff -ru a/tb/rsu_tb.sv b/tb/rsu_tb.sv
--- a/tb/rsu_tb.sv
+++ b/tb/rsu_tb.sv
@@ -673,7 +673,7 @@
     where = $sformatf("read of %h gave %h", addr, value);
     case (addr)
       ADDR_ID: begin
-        if (value !== {16'h5253, 8'h01, 8'(rsu_pkg::N)}) fail($sformatf("ID %s, expected %h", where, {16'h5253, 8'h01, 8'(rsu_pkg::N)}));
+        if (value !== {16'h5253, 8'h02, 8'(rsu_pkg::N)}) fail($sformatf("ID %s, expected %h", where, {16'h5253, 8'h02, 8'(rsu_pkg::N)}));
       end
       ADDR_CONTROL: begin
         if (value[31:1] !== 31'd0) fail($sformatf("CONTROL %s: bits 31:1 must read 0", where));
