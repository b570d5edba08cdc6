--- a/tb/mayenne_tb.sv
+++ b/tb/mayenne_tb.sv
@@ -629,8 +629,11 @@
                    stream_sent[stream] - 1));
   endtask
 
-  // Single words that leave the last word taken even, so its row is half written
+  // Single words that leave the last word taken even, so its row is half written. The
+  // count is chosen once the source has stopped and its last words are in, since a word
+  // still pending when the task starts changes the parity.
   task automatic leave_lone_word(int stream, string what);
+    single_words(stream, 0, what);
     single_words(stream, stream_sent[stream] % 2 == 0 ? 3 : 2, what);
     if (stream_sent[stream] % 2 != 1) begin
       fail($sformatf("%s: stream %0d has %0d words, expected an odd count", what, stream, stream_sent[stream]));
