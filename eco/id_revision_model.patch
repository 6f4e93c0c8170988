Release 1.4 metal revision: model ID_VERSION 0x01 to 0x02.

The reference model reports the revision field of the ID register as the
patched RTL does. The testbench cases are generated again from the
patched model, so every expected ID read carries 0x02 in bits [15:8].

diff --git a/model/brx_model.py b/model/brx_model.py
index 248d40e..cdca2dc 100644
--- a/model/brx_model.py
+++ b/model/brx_model.py
@@ -11,7 +11,7 @@ from dataclasses import dataclass, field
 
 DEFAULT_TAPS = 16
 ID_MAGIC = 0x4252
-ID_VERSION = 0x01
+ID_VERSION = 0x02
 
 ADDR_ID = 0x00
 ADDR_STATUS = 0x01
