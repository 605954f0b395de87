--- a/design.json
+++ b/design.json
@@ -37,7 +37,7 @@
                  "+test=resets +seed=4", "+test=registers", "+test=malformed +reg_ratio=3",
                  "+test=band_edges +reg_ratio=3", "+test=top_candidates +reg_ratio=3",
                  "+test=descent +reg_ratio=3", "+test=offset_back +reg_ratio=3",
-                 "+test=steep_descent +reg_ratio=3"]
+                 "+test=steep_descent +reg_ratio=3", "+test=address_refused"]
   },
   "spec": "doc/specification.rst",
   "model": "model/order_tracker_model.py",
