Release 1.4 metal revision: ID register revision field 0x01 to 0x02.

Bits [15:8] of ID_VALUE carry the layout revision, so that software can
tell the metal revision from the base layout of release 1.3. The change
is made in spare cells on release 1.3's final database, and this patch
gives the RTL that the revised layout is proved against.

diff --git a/rtl/brx_regfile.sv b/rtl/brx_regfile.sv
index 38d73fd..4bce4ba 100644
--- a/rtl/brx_regfile.sv
+++ b/rtl/brx_regfile.sv
@@ -71,7 +71,7 @@ module brx_regfile #(
   // Address decode
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE = {16'h4252, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4252, 8'h02, 8'(TAPS)};
 
   logic       is_id;
   logic       is_status;
