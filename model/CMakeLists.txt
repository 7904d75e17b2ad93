cmake_minimum_required(VERSION 3.16)
project(slab_model LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra)

add_library(slabcore STATIC
  src/datapath.cpp
  src/twin.cpp
  src/scene.cpp
  src/link.cpp
  src/cases.cpp
  src/pattern.cpp)
target_include_directories(slabcore PUBLIC src)

add_executable(slabgen src/main.cpp)
target_link_libraries(slabgen slabcore)

add_executable(model_tests tests/unit_tests.cpp)
target_link_libraries(model_tests slabcore)

enable_testing()
foreach(name crc packet_round_trip forward_differences divider isqrt banking range_rule behind_probe
             early_stop minimum gray_map nodata_bypass map_registers)
  add_test(NAME ${name} COMMAND model_tests ${name})
endforeach()
add_test(NAME gate_ci COMMAND slabgen gate --config ci --maps identity)

# an independent python re-render of engine vectors, including the committed set
set(vector_dir ${CMAKE_BINARY_DIR}/ctest-engine)
set(vector_script "rm -rf ${vector_dir}")
set(vector_folders ${CMAKE_SOURCE_DIR}/../tests/cases/ci/engine)
foreach(case wires-a spheres-b shell-c early-stop behind-probe shell-min-a behind-probe-min)
  foreach(plane 0 1 2)
    string(APPEND vector_script " && $<TARGET_FILE:slabgen> engine --config ci --case ${case} --plane ${plane}"
           " --out ${vector_dir}/${case}-p${plane} > /dev/null")
    list(APPEND vector_folders ${vector_dir}/${case}-p${plane})
  endforeach()
endforeach()
string(APPEND vector_script " && $<TARGET_FILE:slabgen> engine --config ci --case early-stop --plane 1 --table-bank 0"
       " --out ${vector_dir}/early-stop-p1-bank0 > /dev/null")
list(APPEND vector_folders ${vector_dir}/early-stop-p1-bank0)
string(APPEND vector_script " && $<TARGET_FILE:slabgen> engine --config ci --case early-stop --plane 2 --mode 3"
       " --out ${vector_dir}/early-stop-p2-min > /dev/null")
list(APPEND vector_folders ${vector_dir}/early-stop-p2-min)
list(JOIN vector_folders " " vector_list)
add_test(NAME engine_vectors
         COMMAND sh -c "${vector_script} && python3 ${CMAKE_CURRENT_SOURCE_DIR}/tests/check_vectors.py --beams 8 --samples 16 ${vector_list}")
