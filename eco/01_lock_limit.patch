--- a/rtl/l2c_tag_pipe.sv
+++ b/rtl/l2c_tag_pipe.sv
@@ -123,6 +123,8 @@
   logic              victim_dirty;
   logic [1:0]        target;
   logic              no_unlocked_way;
+  logic [3:0]        target_select;
+  logic              others_locked;
   logic              lock_failed;
   logic              new_lock;
   tag_word_t         allocated_word;
@@ -410,11 +412,13 @@
   assign target = hit_any ? hit_way : victim;
 
   // lock check
-  // A locking stash that hits never fails. One that misses a set with no unlocked way fails and writes through.
-  // lock_failed and no_unlocked_way stay separate: a lock limit changes only lock_failed, whose failing stash still
-  // goes to its target way with the lock clear.
+  // A set keeps one unlocked way. A locking stash fails when the three ways other than its target are locked, and its
+  // line still goes to the target way with the lock clear. A miss with no unlocked way writes through, and a locking
+  // stash that hits a locked way never fails.
   assign no_unlocked_way = ~hit_any & all_locked;
-  assign lock_failed = look_s.lock & no_unlocked_way;
+  assign target_select = 4'd1 << target;
+  assign others_locked = &(locked | target_select);
+  assign lock_failed = look_s.lock & others_locked & ~(hit_any & locked[hit_way]);
   assign new_lock = look_s.lock & ~lock_failed;
 
   assign allocated_word.tag = line_tag(look_s.line);
