diff --git a/tests/cases/limits.txt b/tests/cases/limits.txt
index 8c0a6bb..0f002d7 100644
--- a/tests/cases/limits.txt
+++ b/tests/cases/limits.txt
@@ -273,12 +273,23 @@ RD 0198 000002E3 FFFFFFFF 0
 RD 019C 00000014 FFFFFFFF 0
 RD 01B8 000002A2 FFFFFFFF 0
 RD 01BC 00000014 FFFFFFFF 0
+# Status of every bit that went over, cleared while still over
+RD 0024 0000FFB5 FFFFFFFF 0
+WR 0028 000000C3 1 0
+WR 0028 FFFFA5FF 6 0
+RD 0028 0000A5C3 FFFFFFFF 0
+WR 0024 FFFFFFFF 2 0
+WR 0024 FFFFFFFF F 0
+RD 0024 0000FFB5 FFFFFFFF 0
 # Clear and set by writing the limits
 WR 0210 FFFFFFFF F 0
 WR 0214 00FFFFFF F 0
 WR 01D0 00000000 F 0
-AT 3384
+AT 3664
 RD 0014 0000FEF5 FFFFFFFF 0
+RD 0024 0000FFF5 FFFFFFFF 0
+WR 0024 00000140 F 0
+RD 0024 0000FEF5 FFFFFFFF 0
 # Expiry of the three buckets
 AT 4661
 TAP 00000000000000000 00000000000000000 00000000000000000 00000000000000000 00000000000000000 00000000000000000 00000000000000000 00000000000000000 FEF5
@@ -295,4 +306,15 @@ RD 0118 00000000 FFFFFFFF 0
 RD 011C 00000000 FFFFFFFF 0
 RD 0158 00000000 FFFFFFFF 0
 RD 015C 00000000 FFFFFFFF 0
+# Status kept after every bit dropped, cleared byte by byte
+RD 0024 0000FEF5 FFFFFFFF 0
+WR 0024 FFFFFE05 D 0
+RD 0024 0000FEF0 FFFFFFFF 0
+WR 0024 00000000 F 0
+RD 0024 0000FEF0 FFFFFFFF 0
+WR 0024 0000FFFF 2 0
+RD 0024 000000F0 FFFFFFFF 0
+WR 0024 FFFFFFFF F 0
+RD 0024 00000000 FFFFFFFF 0
+RD 0028 0000A5C3 FFFFFFFF 0
 END
diff --git a/tests/cases/registers.txt b/tests/cases/registers.txt
index 92f1e72..39776a5 100644
--- a/tests/cases/registers.txt
+++ b/tests/cases/registers.txt
@@ -3,7 +3,7 @@
 RD 0020 00000000 FFFFFFFF 0
 RD 001C 00000000 FFFFFFFF 0
 RD 1008 00000000 FFFFFFFF 2
-RD 0000 42570110 FFFFFFFF 0
+RD 0000 42571110 FFFFFFFF 0
 RD 0004 00000040 FFFFFFFF 0
 RD 0008 00000000 FFFFFFFF 0
 RD 000C 00000000 FFFFFFFF 0
@@ -11,7 +11,9 @@ RD 0010 00000000 FFFFFFFF 0
 RD 0014 00000000 FFFFFFFF 0
 RD 0018 00000000 00000000 0
 RD 001C 00000000 00000000 0
-RD 0003 42570110 FFFFFFFF 0
+RD 0024 00000000 FFFFFFFF 0
+RD 0028 00000000 FFFFFFFF 0
+RD 0003 42571110 FFFFFFFF 0
 RD 0400 00000000 FFFFFFFF 0
 RD 0404 00000000 FFFFFFFF 0
 RD 0408 00000000 FFFFFFFF 0
@@ -575,22 +577,34 @@ WR 0010 FFFFFFFF 4 0
 RD 0010 0000005A FFFFFFFF 0
 WR 0010 00000000 F 0
 RD 0010 00000000 FFFFFFFF 0
+WR 0028 FFFFFFFF F 0
+RD 0028 0000FFFF FFFFFFFF 0
+WR 0028 00005A5A 1 0
+RD 0028 0000FF5A FFFFFFFF 0
+WR 0028 00000000 2 0
+RD 0028 0000005A FFFFFFFF 0
+WR 0028 FFFFFFFF 4 0
+RD 0028 0000005A FFFFFFFF 0
+WR 0028 00000000 F 0
+RD 0028 00000000 FFFFFFFF 0
 WR 0000 FFFFFFFF F 0
-RD 0000 42570110 FFFFFFFF 0
+RD 0000 42571110 FFFFFFFF 0
 WR 0014 FFFFFFFF F 0
 RD 0014 00000000 FFFFFFFF 0
 WR 0020 FFFFFFFF F 0
 RD 0020 0000001A FFFFFFFF 0
 WR 001C FFFFFFFF F 0
 RD 001C 00000000 00000000 0
+WR 0024 FFFFFFFF F 0
+RD 0024 00000000 FFFFFFFF 0
 WR 040C FFFFFFFF F 0
 RD 040C 00000000 FFFFFFFF 0
 RD 0400 00000101 FFFFFFFF 0
 # Unmapped addresses
-WR 0024 FFFFFFFF F 0
-RD 0024 00000000 FFFFFFFF 0
-WR 0028 FFFFFFFF F 0
-RD 0028 00000000 FFFFFFFF 0
+WR 002C FFFFFFFF F 0
+RD 002C 00000000 FFFFFFFF 0
+WR 0030 FFFFFFFF F 0
+RD 0030 00000000 FFFFFFFF 0
 WR 00FC FFFFFFFF F 0
 RD 00FC 00000000 FFFFFFFF 0
 WR 0300 FFFFFFFF F 0
