# ============================================================================
# mutants.txt
# Mutants of the release 3.1 RTL change
# ============================================================================
# number  name  [expected verdict, caught unless given]

# landmark chain, west input gate
1   west_enable_stuck0
2   west_enable_stuck1
3   west_test_tied0
4   west_test_tied1
5   west_beat_free_clock

# control, register read data gate
10  read_data_enable_stuck0
11  read_data_enable_stuck1
12  read_data_on_writes
13  read_data_access_lost
14  read_data_test_tied0
15  read_data_test_tied1
16  read_data_free_clock

# control, settings gate
17  settings_enable_stuck0
18  settings_enable_stuck1
19  settings_reset_lost
20  settings_write_lost
21  settings_test_tied0
22  settings_test_tied1
23  settings_free_clock

# control, engine settings gate
24  engine_enable_stuck0
25  engine_enable_stuck1
26  engine_reset_lost
27  engine_load_lost
28  engine_test_tied0
29  engine_test_tied1
30  engine_settings_free_clock

# control, counter gates
31  count_enable_stuck0
32  count_enable_stuck1
33  count_reset_lost
34  count_clear_lost
35  count_event_lost
36  count_full_lost
37  count_event_off_by_one
38  count_test_tied0
39  count_test_tied1
40  count_free_clock
41  count_clear_lost_in_body

# distance array, output gate and stage tags
50  output_enable_stuck0
51  output_enable_stuck1
52  output_test_tied0
53  output_test_tied1
54  output_free_clock
# The distance then also loads on a tag-only item, where nothing reads it.
# The tracker takes dist_value only with dist_has_kp, and a keypoint's first
# part starts from zero. The parts of one keypoint leave the fetcher in
# consecutive cycles, so no tag-only item comes between them.
55  distance_keypoint_term_lost     equivalent
56  tags_free_clock

# fetcher, item gate
60  item_enable_stuck0
61  item_enable_stuck1
62  item_test_tied0
63  item_test_tied1
64  item_free_clock

# fetcher, read data cycle gate
65  pending_enable_stuck0
66  pending_enable_stuck1
67  pending_test_tied0
68  pending_test_tied1
69  pending_free_clock

# fetcher, row gate
70  row_enable_stuck0
71  row_enable_stuck1
72  row_test_tied0
73  row_test_tied1
74  row_free_clock

# fetcher, row item gate and bank read flag
75  row_item_enable_stuck0
76  row_item_enable_stuck1
77  row_item_test_tied0
78  row_item_test_tied1
79  row_item_free_clock
80  pending_read_gated

# final pass, landmark counter and lookup gate
85  landmark_enable_stuck0
86  landmark_enable_stuck1
87  landmark_start_lost
88  landmark_issue_lost
89  landmark_test_tied0
90  landmark_test_tied1
91  next_landmark_free_clock
92  lookup_free_clock

# final pass, landmark result gate
93  candidate_enable_stuck0
94  candidate_enable_stuck1
95  candidate_test_tied0
96  candidate_test_tied1
97  candidate_free_clock

# final pass, conflict check gate
98  check_enable_stuck0
99  check_enable_stuck1
100 check_test_tied0
101 check_test_tied1
102 check_free_clock

# final pass, record queue entry gates
103 queue_enable_stuck0
104 queue_enable_stuck1
105 queue_push_lost
106 queue_index_lost
107 queue_index_off_by_one
108 queue_test_tied0
109 queue_test_tied1
110 queue_free_clock

# final pass, output record gate
111 head_enable_stuck0
112 head_enable_stuck1
113 head_test_tied0
114 head_test_tied1
115 head_free_clock

# gate unit, landmark slot gates
120 slot_enable_stuck0
121 slot_enable_stuck1
# Without accept the gate also opens in a cycle in which the intake offers
# a landmark for the slot and lm_ready is low. lm_ready is low only while
# the edge, box and walker stages each hold a landmark, and then all three
# slots are busy, so none can be offered. The enable therefore equals the
# table's at every edge.
122 slot_accept_lost                equivalent
123 slot_frame_end_lost
124 slot_compare_lost
125 slot_off_by_one
126 slot_test_tied0
127 slot_test_tied1
128 slot_free_clock

# gate unit, box edge gate
129 edge_enable_stuck0
130 edge_enable_stuck1
131 edge_test_tied0
132 edge_test_tied1
133 edge_free_clock

# gate unit, clipped box gate
134 box_enable_stuck0
135 box_enable_stuck1
136 box_test_tied0
137 box_test_tied1
138 box_free_clock

# gate unit, cell walker gate
139 walker_enable_stuck0
140 walker_enable_stuck1
141 walker_take_lost
142 walker_issue_lost
143 walker_test_tied0
144 walker_test_tied1
145 walker_free_clock

# gate unit, cell index word gate
146 index_data_enable_stuck0
147 index_data_enable_stuck1
148 index_data_test_tied0
149 index_data_test_tied1
150 index_data_free_clock

# gate unit, run gate
151 run_enable_stuck0
152 run_enable_stuck1
153 run_test_tied0
154 run_test_tied1
155 run_free_clock

# gate unit, range queue entry gates
156 range_enable_stuck0
157 range_enable_stuck1
158 range_push_lost
159 range_index_lost
160 range_index_off_by_one
161 range_test_tied0
162 range_test_tied1
163 range_free_clock

# gate unit, position cursor gate
164 cursor_enable_stuck0
165 cursor_enable_stuck1
166 cursor_pop_lost
# cursor_to_end is cursor_issue with further terms, so the enable is the
# same function without it.
167 cursor_to_end_lost              equivalent
168 cursor_issue_lost
169 cursor_test_tied0
170 cursor_test_tied1
171 cursor_free_clock

# gate unit, position word gate
172 position_enable_stuck0
173 position_enable_stuck1
174 position_test_tied0
175 position_test_tied1
176 position_free_clock

# gate unit, test stage gate and both Mahalanobis tests
177 stage_enable_stuck0
178 stage_enable_stuck1
179 stage_position_term_lost
180 stage_test1_term_lost
181 stage_test2_term_lost
182 stage_test3_term_lost
183 stage_test4_term_lost
184 stage_test_tied0
185 stage_test_tied1
186 stage_tags_free_clock
187 low_test_free_clock
188 high_test_free_clock

# gate unit, information terms gate
189 terms_enable_stuck0
190 terms_enable_stuck1
191 terms_test_tied0
192 terms_test_tied1
193 terms_free_clock

# gate unit, survivor queue entry gates
194 survivor_enable_stuck0
195 survivor_enable_stuck1
196 survivor_push_lost
197 survivor_index_lost
198 survivor_index_off_by_one
199 survivor_test_tied0
200 survivor_test_tied1
201 survivor_free_clock

# keypoint loader, front entry gate
210 front_ready_term_lost
211 front_kp_ready_lost
212 front_back_valid_lost
213 front_free_term_lost

# tracker, best and second best gate
220 best_enable_stuck0
221 best_enable_stuck1
222 best_reset_lost
223 best_end_lost
224 best_candidate_lost
225 best_test_tied0
226 best_test_tied1
227 best_free_clock

# tracker, landmark end gate
228 end_enable_stuck0
229 end_enable_stuck1
230 end_test_tied0
231 end_test_tied1
232 end_free_clock

# tracker, result gate
233 result_enable_stuck0
234 result_enable_stuck1
235 result_test_tied0
236 result_test_tied1
237 result_free_clock

# tracker, conflict read gate
238 read_enable_stuck0
239 read_enable_stuck1
240 read_test_tied0
241 read_test_tied1
242 read_free_clock

# tracker, conflict merge gate
243 merge_enable_stuck0
244 merge_enable_stuck1
245 merge_test_tied0
246 merge_test_tied1
247 merge_free_clock

# tracker, conflict write gate
248 write_enable_stuck0
249 write_enable_stuck1
250 write_test_tied0
251 write_test_tied1
252 write_free_clock

# top level, scan enable of each unit
260 ctrl_scan_enable_tied0
261 ctrl_scan_enable_from_test_enable
262 chain_scan_enable_tied0
263 chain_scan_enable_from_test_enable
264 gate_scan_enable_tied0
265 gate_scan_enable_from_test_enable
266 fetch_scan_enable_tied0
267 fetch_scan_enable_from_test_enable
268 array_scan_enable_tied0
269 array_scan_enable_from_test_enable
270 tracker_scan_enable_tied0
271 tracker_scan_enable_from_test_enable
272 final_pass_scan_enable_tied0
273 final_pass_scan_enable_from_test_enable
