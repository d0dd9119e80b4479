# A spare flop that the patch uses becomes one more sink of the leaf clock
# net that it joins. Nothing else of the clock tree may change.
[frozen]
except = ["spare_*_flop*"]
reason = "a spare flop used by the patch joins a leaf clock net with a free load, as the spare plan provides"
