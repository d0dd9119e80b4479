# A patch of gates and re-ties alone leaves the clock tree as released, so
# no exception is listed.
[frozen]
reason = "a patch of spare gates and re-ties changes only connections and signal wiring"
