Release 1.4 metal revision: testbench case folder as a plusarg.

The testbench opens its cases under tests/cases of the folder that it
runs from, and sign-off runs every bench from the project root, which
holds release 1.3's cases. With this patch +cases=FOLDER names the folder
instead, so the revision's bench reads the cases generated from the
patched model. Without the plusarg the testbench behaves as before.

diff --git a/tb/glaze_brx_tb.sv b/tb/glaze_brx_tb.sv
index 03c3de4..73d4827 100644
--- a/tb/glaze_brx_tb.sv
+++ b/tb/glaze_brx_tb.sv
@@ -155,6 +155,7 @@ module glaze_brx_tb;
   // --------------------------------------------------------------------------
 
   string test_name;
+  string case_folder;
   real   period_ns;
   int    taps;
   int    watchdog_cycles;
@@ -291,7 +292,7 @@ module glaze_brx_tb;
   function automatic int open_case(string ext);
     string name;
     int    fd;
-    name = {"tests/cases/", test_name, ".", ext};
+    name = {case_folder, "/", test_name, ".", ext};
     fd = $fopen(name, "r");
     if (fd == 0) begin
       $display("BENCH FAIL cannot open %s", name);
@@ -1290,6 +1291,8 @@ module glaze_brx_tb;
     $timeformat(-9, 3, " ns", 12);
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
+    case_folder = "tests/cases";
+    void'($value$plusargs("cases=%s", case_folder));
     load_case();
     $display("glaze_brx_tb: test %s, TAPS %0d, %0d ops, records %0d %0d, rx period %.3f ns",
              test_name, taps, op_total, record_total[0], record_total[1], period_ns);
