--- a/rtl/l2c_tag_pipe.sv
+++ b/rtl/l2c_tag_pipe.sv
@@ -123,6 +123,7 @@
   logic              victim_dirty;
   logic [1:0]        target;
   logic              no_unlocked_way;
+  logic [2:0]        lock_count;
   logic              lock_failed;
   logic              new_lock;
   tag_word_t         allocated_word;
@@ -410,11 +411,12 @@
   assign target = hit_any ? hit_way : victim;
 
   // lock check
-  // A locking stash that hits never fails. One that misses a set with no unlocked way fails and writes through.
-  // lock_failed and no_unlocked_way stay separate: a lock limit changes only lock_failed, whose failing stash still
-  // goes to its target way with the lock clear.
+  // A set keeps one unlocked way. A locking stash fails once three ways are locked, unless it hits a locked way.
+  // With three locked, the target is the one unlocked way (a hit on it, or the victim, which is never locked), and
+  // the failing stash still goes there with the lock clear. A miss with no unlocked way writes through.
   assign no_unlocked_way = ~hit_any & all_locked;
-  assign lock_failed = look_s.lock & no_unlocked_way;
+  assign lock_count = 3'(locked[0]) + 3'(locked[1]) + 3'(locked[2]) + 3'(locked[3]);
+  assign lock_failed = look_s.lock & (lock_count >= 3'd3) & ~(hit_any & word[hit_way].lock);
   assign new_lock = look_s.lock & ~lock_failed;
 
   assign allocated_word.tag = line_tag(look_s.line);
