# Layout session settings of the layout tool

# Normal effort repeats exactly at a given thread count and keeps each stage within minutes.
set_effort normal
